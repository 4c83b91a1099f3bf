# ----------------------------------------------------------------------
# a1.mk
# Revision A1 sources, synthesis and bench
# ----------------------------------------------------------------------

A1_DIR           := build/a1
A1_SOURCE        := $(A1_DIR)/src
A1_STAGE         := $(A1_DIR)/stage
A1_SYNTH_WORK    := $(CURDIR)/$(A1_DIR)/flow
A1_SYNTH_RESULTS := $(A1_SYNTH_WORK)/results/ihp-sg13g2/clogher_odm/a1
A1_CONFIG        := signoff/clogher_odm_a1.toml

.PHONY: a1-source a1-synth a1-bench a1-guard a1-enable-bench a1-enable-bench-final

# ----------------------------------------------------------------------
# Patched source tree and design description
# ----------------------------------------------------------------------

# The tree is built afresh in a staging folder and copied over by
# content, so files that did not change keep their dates and the
# synthesis below is not rerun for nothing. The testbench patch adds
# STATUS.GUARD to the register model of the A0 testbench's copy, so that
# the design's bench can run the cases with guarded pivots.
a1-source:
	rm -rf $(A1_STAGE)
	mkdir -p $(A1_STAGE) $(A1_SOURCE)
	cp -r rtl tb tests model $(A1_STAGE)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(A1_STAGE) < eco/a1.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(A1_STAGE) < eco/a1_tb.patch
	cp eco/odm_a1_tb.sv $(A1_STAGE)/tb/
	rsync -rc --delete --exclude __pycache__ $(A1_STAGE)/ $(A1_SOURCE)/
	python3 eco/a1_design.py design.json $(A1_SOURCE) tests/cases > $(A1_STAGE)/design.json
	cmp -s $(A1_STAGE)/design.json $(A1_DIR)/design.json || cp $(A1_STAGE)/design.json $(A1_DIR)/design.json

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The project's synthesis settings on the patched RTL
a1-synth: a1-source
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(A1_SYNTH_WORK) \
	  FLOW_VARIANT=a1 \
	  NUM_CORES=4 \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(A1_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
	  synth
	test -s $(A1_SYNTH_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

# The sign-off command runs the A0 bench on the patched RTL. The guard
# bench and the enable bench are extra benches of the sign-off
# configuration, which only its coverage and mutant checks run, so their
# runs are also made here.
a1-bench: a1-source
	status=0; \
	signoff run $(A1_CONFIG) --only design,bench --out $(A1_DIR)/signoff_bench || status=1; \
	$(MAKE) --no-print-directory a1-guard || status=1; \
	$(MAKE) --no-print-directory a1-enable-bench || status=1; \
	exit $$status

a1-guard: a1-source
	tests/bench/run_extra.sh $(A1_CONFIG) $(A1_DIR)/design.json odm_a1_tb $(A1_DIR)/guard_bench

a1-enable-bench: a1-source
	tests/bench/run_extra.sh $(A1_CONFIG) $(A1_DIR)/design.json odm_enable_tb $(A1_DIR)/enable_bench

# The same runs on A1's final netlist
a1-enable-bench-final: a1-source
	$(call need,$(A1_RESULTS)/6_final.v)
	tests/bench/run_extra.sh $(A1_CONFIG) $(A1_DIR)/design.json odm_enable_tb \
	  $(A1_DIR)/enable_bench_final $(A1_RESULTS)/6_final.v
