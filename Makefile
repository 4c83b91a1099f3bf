# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the demodulator block
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 6
WORK_HOME  := $(CURDIR)/build/flow
RESULTS    := $(WORK_HOME)/results/ihp-sg13g2/clogher_odm/base
REPORTS    := $(WORK_HOME)/reports/ihp-sg13g2/clogher_odm/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=base \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place check-floorplan timing early cts route finish signoff
.PHONY: clean-synth clean-floorplan clean-place clean-flow

# ----------------------------------------------------------------------
# Synthesis through global placement
# ----------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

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
# Later stages
# ----------------------------------------------------------------------

cts route finish signoff:
	@echo "$@: not built yet"; exit 1

# Restart from a stage after its scripts or settings changed
clean-synth clean-floorplan clean-place:
	$(ORFS) $(subst -,_,$@)

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects
