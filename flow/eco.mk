# ----------------------------------------------------------------------
# eco.mk
# A0 as an ECO on the base flow's final database
# ----------------------------------------------------------------------

# The base flow (make finish) builds A0 as in route_23. Its final
# database misses setup at a few endpoints of the solver, its link and
# control port registers are clocked over 0.6 ns after the mean of the
# core_clk registers (limit 0.5 ns), gated grid spare flops end six scan
# chains, and the extraction splits three spare tie nets. The ECO mends
# these in two stages of the eco variant, each saving its database, and
# the flow's last steps make the final database, parasitics and GDS.

ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/clogher_odm/eco
ECO_LOGS    := $(WORK_HOME)/logs/ihp-sg13g2/clogher_odm/eco

# Two last rounds repair on the sign-off command's own parasitics
# (flow/a0_eco_final.tcl): the first on the eco variant into a0_r1, with
# a setup margin of 0.05 ns, the second on a0_r1 into a0, which is A0.
# The first round's rerouted nets took 0.065 ns from other endpoints of
# the same solver register, so the second keeps 0.1 ns.
A0_R1_RESULTS    := $(WORK_HOME)/results/ihp-sg13g2/clogher_odm/a0_r1
A0_FINAL_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/clogher_odm/a0

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK_HOME) \
           FLOW_VARIANT=eco \
           NUM_CORES=$(NUM_CORES)
A0_R1_ORFS = $(subst FLOW_VARIANT=eco,FLOW_VARIANT=a0_r1,$(ECO_ORFS))
A0_ORFS    = $(subst FLOW_VARIANT=eco,FLOW_VARIANT=a0,$(ECO_ORFS))

.PHONY: a0-eco a0-final

# Each stage is run when its result is missing; flow/stages.py clears a
# stage's results, and every later one's, when its inputs' content
# changes, so a change to the repair keeps the edit.
a0-eco: finish
	$(call need,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(RESULTS)/5_3_route.guide)
	$(STAGES) check $(WORK_HOME)
	test -f $(ECO_RESULTS)/6_0_edit.odb || \
	  env ECO_START_ODB=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc \
	    ECO_START_SPEF=$(RESULTS)/6_final.spef ECO_START_GUIDES=$(RESULTS)/5_3_route.guide \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/a0_eco_edit.tcl RUN_LOG_NAME_STEM=6_0_edit
	$(STAGES) record $(WORK_HOME)
	test -f $(ECO_RESULTS)/6_1_fill.odb || \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/a0_eco_size.tcl RUN_LOG_NAME_STEM=6_0_size
	test -f $(ECO_RESULTS)/6_final.odb || $(ECO_ORFS) do-6_report
	test -f $(ECO_RESULTS)/6_final.sdc || cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	test -f $(ECO_RESULTS)/6_final.gds || $(ECO_ORFS) do-gds
	$(STAGES) record $(WORK_HOME)

# One round on the sign-off command's parasitics of START into the
# variant of ORFS: only the command's SPEF files are used, and their
# absence stops the round; its verdict on the parasitics check itself
# (pending: one spare tie net) does not matter here.
# $(call final_round,START,RESULTS,ORFS,MARGIN)
define final_round
	if [ ! -f $(2)/6_1_fill.odb ]; then \
	  test -s $(1)/signoff_parasitics/parasitics/slow_1p08V_125C.spef || \
	    signoff run signoff/clogher_odm.toml -D final=$(1) --only parasitics --out $(1)/signoff_parasitics; \
	  test -s $(1)/signoff_parasitics/parasitics/slow_1p08V_125C.spef && \
	  test -s $(1)/signoff_parasitics/parasitics/fast_1p32V_m40C.spef && \
	  env FINAL_START_DIR=$(1) FINAL_SPEF_DIR=$(1)/signoff_parasitics/parasitics FINAL_SETUP_MARGIN_NS=$(4) \
	    $(3) run RUN_SCRIPT=$(CURDIR)/flow/a0_eco_final.tcl RUN_LOG_NAME_STEM=6_0_final; \
	fi
	test -f $(2)/6_1_fill.odb
	test -f $(2)/6_final.odb || $(3) do-6_report
	test -f $(2)/6_final.gds || $(3) do-gds
endef

a0-final: a0-eco
	$(STAGES) check $(WORK_HOME)
	$(call final_round,$(ECO_RESULTS),$(A0_R1_RESULTS),$(A0_R1_ORFS),0.05)
	$(STAGES) record $(WORK_HOME)
	$(call final_round,$(A0_R1_RESULTS),$(A0_FINAL_RESULTS),$(A0_ORFS),0.1)
	$(STAGES) record $(WORK_HOME)
