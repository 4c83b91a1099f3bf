# ----------------------------------------------------------------------
# a1.mk
# Revision A1 as a metal-only ECO on A0
# ----------------------------------------------------------------------

A1_WORK_HOME ?= $(WORK_HOME)
A0_RESULTS   ?= $(RESULTS)
A1_THREADS   ?= 4
A1_RESULTS   := $(A1_WORK_HOME)/results/ihp-sg13g2/clogher_odm/a1
A1_REPORTS   := $(A1_WORK_HOME)/reports/ihp-sg13g2/clogher_odm/a1
A1_LOGS      := $(A1_WORK_HOME)/logs/ihp-sg13g2/clogher_odm/a1

A1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
          DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
          WORK_HOME=$(A1_WORK_HOME) \
          FLOW_VARIANT=a1 \
          NUM_CORES=$(A1_THREADS)

.PHONY: a1-eco a1-xor a1-spares

# The ECO writes 6_1_fill.odb of the a1 variant, and the flow's last
# steps make its final database, parasitics and GDS from it.
a1-eco:
	$(call need,$(A0_RESULTS)/6_final.odb $(A0_RESULTS)/6_final.sdc $(A0_RESULTS)/route.guide)
	mkdir -p $(A1_RESULTS) $(A1_REPORTS) $(A1_LOGS)
	env A1_START_ODB=$(A0_RESULTS)/6_final.odb \
	    A1_START_SDC=$(A0_RESULTS)/6_final.sdc \
	    A1_START_GUIDES=$(A0_RESULTS)/route.guide \
	    A1_RESULTS_DIR=$(A1_RESULTS) \
	    A1_REPORTS_DIR=$(A1_REPORTS) \
	  openroad -exit -no_init -threads $(A1_THREADS) \
	  -log $(A1_LOGS)/a1_eco.log flow/a1_eco.tcl
	$(A1_ORFS) do-6_report
	$(A1_ORFS) do-gds

a1-xor:
	$(call need,$(A0_RESULTS)/6_final.gds $(A1_RESULTS)/6_final.gds)
	$${PYTHON_EXE:-python3} checks/xor_front_end.py $(A0_RESULTS)/6_final.gds $(A1_RESULTS)/6_final.gds

a1-spares:
	$(call need,$(A1_RESULTS)/6_final.odb)
	env SPARE_ODB=$(A1_RESULTS)/6_final.odb SPARE_DOC=doc/spares.rst SPARE_REVISION=A1 \
	  openroad -exit -no_init -threads 1 flow/spare_report.tcl
