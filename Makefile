# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the demodulator block
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
WORK_HOME  := $(CURDIR)/build/flow
RESULTS    := $(WORK_HOME)/results/ihp-sg13g2/clogher_odm/base
REPORTS    := $(WORK_HOME)/reports/ihp-sg13g2/clogher_odm/base

# A0 is the ECO (flow/eco.mk) on the base flow's final database, whose
# last stage writes the a0 variant; A1 and the own checks start from it.
STAGES = python3 flow/stages.py
include flow/eco.mk
FINAL_RESULTS := $(A0_FINAL_RESULTS)
A0_RESULTS    := $(A0_FINAL_RESULTS)

include checks/checks.mk
-include eco/a1.mk
-include flow/a1.mk

# Results are kept or cleared by the content of each stage's inputs, not
# by their dates, so a fresh checkout reuses a matching build. The stamps
# are written after a failed target too: a failure in the repair after
# routing left the route without a stamp, and the next make deleted it
# (route_19).

ORFS = $(STAGES) check $(WORK_HOME) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place check-floorplan timing early cts clock-power route finish views views-a0 views-a1 signoff own-checks a1-own-checks
.PHONY: enable-bench enable-bench-final
.PHONY: clean-synth clean-floorplan clean-place clean-flow

# ----------------------------------------------------------------------
# Synthesis through global placement
# ----------------------------------------------------------------------

synth:
	$(ORFS) synth; status=$$?; $(STAGES) record $(WORK_HOME); exit $$status

floorplan: synth
	$(ORFS) floorplan; status=$$?; $(STAGES) record $(WORK_HOME); exit $$status

place: floorplan
	$(ORFS) place; status=$$?; $(STAGES) record $(WORK_HOME); exit $$status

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
	$(ORFS) cts; status=$$?; $(STAGES) record $(WORK_HOME); exit $$status

# Tree power by group at full clock activity, to compare trees
clock-power: cts
	PROJECT_ROOT=$(CURDIR) POWER_ODB=$(RESULTS)/4_cts.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(REPORTS)/clock_power.log flow/clock_power.tcl

route: cts
	$(ORFS) route; status=$$?; $(STAGES) record $(WORK_HOME); exit $$status

finish: route
	$(ORFS) finish; status=$$?; $(STAGES) record $(WORK_HOME); exit $$status

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Each revision's views come from its final database. The script writes
# each corner's Liberty in a session of its own.
HANDOFF := build/handoff

views-a0: a0-final
	flow/views.sh $(A0_FINAL_RESULTS) $(HANDOFF)/a0 $(NUM_CORES)

# A1's database comes from make a1-eco, which the sign-off target runs
views-a1:
	$(call need,$(A1_RESULTS)/6_final.odb $(A1_RESULTS)/6_final.spef $(A1_RESULTS)/6_final.gds)
	flow/views.sh $(A1_RESULTS) $(HANDOFF)/a1 $(NUM_CORES)

views: views-a0 views-a1

# ----------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------

# CTRL.ENABLE cleared during a dropped block, on the RTL
ENABLE_BENCH_WORK ?= build/enable_bench

enable-bench:
	tests/bench/run_extra.sh signoff/clogher_odm.toml design.json odm_enable_tb $(ENABLE_BENCH_WORK)

# The same runs on A0's final netlist
enable-bench-final:
	$(call need,$(A0_FINAL_RESULTS)/6_final.v)
	tests/bench/run_extra.sh signoff/clogher_odm.toml design.json odm_enable_tb \
	  build/enable_bench_final $(A0_FINAL_RESULTS)/6_final.v

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# A1's own checks: its pivot stage with the guard, the front-end XOR
# against A0, the spare note, the guard bench and the enable bench on
# A1's final netlist. A1's stage must meet
# setup with the guard in it, so its reserve is zero; the 3 ns of A0 was
# kept for it. The guard bench runs here because a release counts only
# the design's own bench, and a full sign-off runs the guard bench only
# for coverage and mutants.
a1-own-checks:
	$(MAKE) --no-print-directory -k check-pivot FINAL_ODB=$(A1_RESULTS)/6_final.odb \
	  FINAL_SPEF=$(A1_RESULTS)/6_final.spef CHECKS_WORK=$(CURDIR)/build/own_a1 PIVOT_RESERVE_NS=0.0
	$(MAKE) --no-print-directory check-rc-split FINAL_SPEF=$(A1_RESULTS)/6_final.spef \
	  FINAL_DEF=$(A1_RESULTS)/6_final.def CHECKS_WORK=$(CURDIR)/build/own_a1
	$(MAKE) --no-print-directory a1-xor a1-spares
	$(MAKE) --no-print-directory a1-guard
	$(MAKE) --no-print-directory a1-enable-bench-final

# Both revisions are built, signed off and checked, and the target fails
# when any step fails. A0's sign-off run (its decks take hours) goes on
# in the background while A1 is built from A0's final database and A1's
# own checks run; its output is printed when it ends. A1's sign-off starts
# only then: two sign-off processes (about 10 GB each) with their decks
# (about 14 GB each) exceed the machine's 47 GB, and route_07's A1 run
# was killed for lack of memory. The memory of each run is sampled into
# build/signoff_a0.memory and build/signoff_a1.memory.
signoff: a0-final
	status=0; \
	$(MAKE) --no-print-directory views-a0 || status=1; \
	mkdir -p build; rm -f build/signoff_a0.rc; \
	{ signoff run signoff/clogher_odm.toml --out build/signoff >build/signoff_a0.log 2>&1; \
	  echo $$? >build/signoff_a0.rc; } & a0=$$!; \
	python3 flow/memory_trace.py $$a0 build/signoff_a0.memory & \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory a1-source a1-synth a1-eco A1_THREADS=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory views-a1 A1_THREADS=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k a1-own-checks || status=1; \
	wait $$a0; cat build/signoff_a0.log; \
	test "$$(cat build/signoff_a0.rc 2>/dev/null)" = 0 || status=1; \
	signoff run signoff/clogher_odm_a1.toml --out build/signoff_a1 & a1=$$!; \
	python3 flow/memory_trace.py $$a1 build/signoff_a1.memory & \
	wait $$a1 || status=1; \
	exit $$status

# Restart from a stage after its scripts or settings changed
clean-synth clean-floorplan clean-place:
	$(ORFS) $(subst -,_,$@)

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
