# ----------------------------------------------------------------------
# checks.mk
# Project checks on the final results
# ----------------------------------------------------------------------

CHECKS_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_WORK      ?= $(CURDIR)/build/own

FINAL_RESULTS    ?= $(RESULTS)
SYNTH_NETLIST    ?= $(RESULTS)/1_2_yosys.v
FINAL_NETLIST    ?= $(FINAL_RESULTS)/6_final.v
FINAL_ODB        ?= $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF       ?= $(FINAL_RESULTS)/6_final.spef
FINAL_DEF        ?= $(FINAL_RESULTS)/6_final.def
FINAL_GDS        ?= $(FINAL_RESULTS)/6_final.gds
PIVOT_RESERVE_NS ?= 3.0

RUN_CHECK = $(CHECKS_DIR)/run_check.sh

# A missing input fails the check before any tool starts
need = @for file in $(1); do test -f $$file || { echo "FAIL  $@  no $$file"; exit 1; }; done

.PHONY: own-checks check-scan check-reset check-tm2 check-pivot check-rc-split check-final-floorplan check-utilization

# Run with make -k to see every verdict
own-checks: check-scan check-reset check-tm2 check-pivot check-rc-split check-final-floorplan check-utilization enable-bench-final

# ======================================================================
# Gate-level simulations
# ======================================================================

check-scan:
	$(call need,$(FINAL_NETLIST))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/scan/check.log 1500 \
	  $(CHECKS_DIR)/check_scan.sh $(FINAL_NETLIST) $(CHECKS_WORK)/scan

check-reset:
	$(call need,$(SYNTH_NETLIST) $(FINAL_NETLIST))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/reset/check.log 1500 \
	  $(CHECKS_DIR)/check_reset.sh $(CHECKS_WORK)/reset $(SYNTH_NETLIST) $(FINAL_NETLIST)

# ======================================================================
# Layout and timing
# ======================================================================

check-tm2:
	$(call need,$(FINAL_GDS))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/tm2/check.log 1800 \
	  $${PYTHON_EXE:-python3} $(CHECKS_DIR)/topmetal2.py $(FINAL_GDS) \
	  --markers $(CHECKS_WORK)/tm2/tm2br_markers.gds

check-pivot:
	$(call need,$(FINAL_ODB) $(FINAL_SPEF))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/pivot/check.log 1800 \
	  env PIVOT_ODB=$(FINAL_ODB) PIVOT_SPEF=$(FINAL_SPEF) PIVOT_RESERVE_NS=$(PIVOT_RESERVE_NS) PIVOT_WORK=$(CHECKS_WORK)/pivot \
	  openroad -exit -no_init -threads 2 $(CHECKS_DIR)/pivot_slack.tcl

check-rc-split:
	$(call need,$(FINAL_SPEF) $(FINAL_DEF))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/rc_split/check.log 900 \
	  $${PYTHON_EXE:-python3} $(CHECKS_DIR)/rc_split.py $(FINAL_SPEF) $(FINAL_DEF)

check-final-floorplan:
	$(call need,$(FINAL_ODB))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/floorplan/check.log 1800 \
	  env CHECK_ODB=$(FINAL_ODB) \
	  openroad -exit -no_init -threads 2 flow/check_floorplan.tcl

# Synthesized cells and the ten SRAMs over the core of the floorplan
UTILIZATION_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef)
CORE_AREA_UM     = $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)

check-utilization:
	$(call need,$(SYNTH_NETLIST))
	@$(RUN_CHECK) $@ $(CHECKS_WORK)/utilization/check.log 300 \
	  python3 $(CHECKS_DIR)/start_utilization.py $(SYNTH_NETLIST) \
	  --lef $(UTILIZATION_LEFS) --core $(CORE_AREA_UM)
