# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the demodulator block
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
WORK_HOME  := $(CURDIR)/build/flow
RESULTS    := $(WORK_HOME)/results/ihp-sg13g2/clogher_odm/base
REPORTS    := $(WORK_HOME)/reports/ihp-sg13g2/clogher_odm/base

include checks/checks.mk
-include eco/a1.mk
-include flow/a1.mk

# Results are kept or cleared by the content of each stage's inputs, not
# by their dates, so a fresh checkout reuses a matching build.
STAGES = python3 flow/stages.py

ORFS = $(STAGES) check $(WORK_HOME) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place check-floorplan timing early cts route finish views signoff own-checks
.PHONY: clean-synth clean-floorplan clean-place clean-flow

# ----------------------------------------------------------------------
# Synthesis through global placement
# ----------------------------------------------------------------------

synth:
	$(ORFS) synth
	$(STAGES) record $(WORK_HOME)

floorplan: synth
	$(ORFS) floorplan
	$(STAGES) record $(WORK_HOME)

place: floorplan
	$(ORFS) place
	$(STAGES) record $(WORK_HOME)

# ----------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------

check-floorplan: place
	openroad -exit -no_init -threads $(NUM_CORES) \
	  -log $(REPORTS)/check_floorplan.log flow/check_floorplan.tcl \
	  || { echo "check-floorplan: FAIL"; exit 1; }

timing: place
	openroad -exit -no_init -threads $(NUM_CORES) \
	  -log $(REPORTS)/timing_place.log flow/timing.tcl

early: place
	signoff run signoff/clogher_odm.toml --early $(RESULTS)/3_place.odb --out build/flow/early

# ----------------------------------------------------------------------
# Clock tree, routing and the final database
# ----------------------------------------------------------------------

cts: place
	$(ORFS) cts
	$(STAGES) record $(WORK_HOME)

route: cts
	$(ORFS) route
	$(STAGES) record $(WORK_HOME)

finish: route
	$(ORFS) finish
	$(STAGES) record $(WORK_HOME)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# One session a corner, because with several corners loaded the fast
# view takes the slow clock-to-output.
HANDOFF := build/handoff

views: finish
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	  $(ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(RESULTS)/clogher_odm_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(RESULTS)/clogher_odm.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v \
	   $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(HANDOFF)/
	cp constraints/clogher_odm.func.sdc constraints/clogher_odm.shift.sdc $(HANDOFF)/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The views, the command's run and the project's own checks all run, and
# the target fails when any of them fails.
signoff: finish
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/clogher_odm.toml --out build/signoff || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Restart from a stage after its scripts or settings changed
clean-synth clean-floorplan clean-place:
	$(ORFS) $(subst -,_,$@)

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
