# ----------------------------------------------------------------------
# config.mk
# Flow settings of the demodulator block by stage
# ----------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = clogher_odm
export DESIGN_NICKNAME = clogher_odm

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

STDCELL_LIB_DIR = $(PLATFORM_HOME)/$(PLATFORM)/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where the clock is closed
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# Wire estimates by corner, fitted to extracted wires
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/clogher_odm.func.sdc

# The stages after synthesis read the constraints again under a name of
# their own, because the flow unsets SDC_FILE.
export BLOCK_SDC_FILE         = $(SDC_FILE)
# Yosys's own generic ABC pass is skipped, because it folds the prefix
# adders back into carry chains before the mapping ABC pass sees them.
export SYNTH_ARGS             = -booth -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL     = 0

# Constant operands and unused sums are propagated into the kept adders
# and multipliers. Without it a tied carry input stayed a gate input, and
# in route_11 such a gate, whose output was then constant, was placed
# 1.27 mm from its loads and left unbuffered (2.99 ns of slew).
export SYNTH_OPT_HIER         = 1

# The phase table (512 x 33) and the small register arrays are meant to
# become gates and flops, so the inferred-memory guard is raised above them.
export SYNTH_MEMORY_MAX_BITS  = 32768

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core 2759.04 x 1379.70 um (5,748 sites, 365 rows) on the row grid of
# the die, from a 50% starting utilization (doc/plan/floorplan.rst)
export DIE_AREA  = 0 0 2779.20 1402.38
export CORE_AREA = 10.08 11.34 2769.12 1391.04

export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/keep_registers.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES  = 0
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The target stands about seven points above the placer's utilization
# (64.7% with the tail store), because at 0.65 the pocket between hb3,
# fb2 and the north-east corner was packed to 95% and the legalizer of
# the clock-tree stage could not place five ring flops there.
export PLACE_DENSITY          = 0.72
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
# Registers put at the median of their loads (flow/local_registers.tcl)
export LOCAL_REGISTERS        = u_fft.g_lane*.u_lane.nulls_load* u_fft.g_lane*.u_lane.data_load* \
                                u_fft.g_lane*.u_lane.idle* u_fft.g_lane*.u_lane.select_sample* \
                                u_fft.g_lane*.u_lane.frame_select* \
                                u_fft.g_lane*.u_lane.read_parity* u_ldl.b_zero* u_ldl.c_zero*

# Setup repair after the stock slew and load repair of placement
export POST_RESIZE_TCL          = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_ITERATIONS  = 600

# Design repairs: the flow's slew limit (flow/read_constraints.tcl) and a
# margin on every slew and load limit, for the wire that detailed routing
# adds to the global route's estimate (route_05: u_fft.pair_e6 at 348 fF
# routed against 300, SRAM control pins at up to 0.810 ns against 0.595)
export FLOW_MAX_TRANSITION_NS   = 1.2
export SLEW_MARGIN              = 20
export CAP_MARGIN               = 20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold
# at most 8 sinks.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100

# Buffers by level. Left to itself the tree builder used buf_16 at every
# level, also for leaves of seven or eight sinks, and with the dummy loads
# that balance it the tree took 52 mW of release 1.0's 134 mW. A buf_4
# drives a leaf of eight clock pins within the clock-pin slew limit, buf_8
# the branches and buf_16 only the root. The dummy loads are left out:
# without them the latest register clock arrival at the slow corner fell
# from 4.83 to 4.66 ns (runs/cts_03.rst).
export CTS_ROOT_BUFFER        = sg13g2_buf_16
export CTS_TREE_BUFFER        = sg13g2_buf_8
export CTS_LEAF_BUFFER        = sg13g2_buf_4
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                -root_buf $(CTS_ROOT_BUFFER) -buf_list $(CTS_TREE_BUFFER) \
                                -sink_clustering_buffer $(CTS_LEAF_BUFFER) -dont_use_dummy_load

# The stock repair after the tree runs against budgets taken before it,
# so repair runs in the hook after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/spares_fixed.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export CLOCK_SINK_SLEW_NS     = 0.1
export CLOCK_MAX_FANOUT       = 8
export LINK_HOLD_MARGIN_NS    = 0.15

# Routing took about 0.07 ns of hold slack on short scan and link paths
# after a repair to 0.05 ns (route_06: -0.019 ns at the fast corner).
export HOLD_SLACK_MARGIN      = 0.1

# Setup repair works on the worst fifth of the failing endpoints, because
# the solver's adders cannot be mended by sizing and a full pass over
# every endpoint ran for over half an hour without gain (runs/route_01).
export TNS_END_PERCENT        = 20

# SRAM clock pins are moved up the tree to arrive this much before the
# registers (doc/plan/clocking.rst).
export SRAM_CLOCK_OFFSET_PS   = 600

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS          = 1

# The library's fanout limit, which antenna diodes count against
export NET_MAX_FANOUT               = 8

# Decap cells break the Metal1 spacing rule (M1.b) beside their
# neighbours, so only plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# Registers that the A1 changes touch: the pivot of the factorization
# loop gets the guard group, the STATUS sticky bits get a cluster.
export SPARE_GUARD_REGISTER  = u_ldl.pivot\\*
export SPARE_STATUS_REGISTER = u_csr.sticky*
export SPARE_GRID_UM         = 68

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# Gates are sized and like pins swapped once more on the extracted wires
# before fill, and only the nets of changed cells are routed again. A
# repair that also buffered and routed every net again made route_05
# worse (-0.714 to -1.653 ns), and this one took it to -0.559 ns.
export PRE_FILLCELL_TCL    = $(FLOW_DIR)/eco_size.tcl
export ECO_SETUP_MARGIN_NS = 0.1
export ECO_TNS_END_PERCENT = 20
export ECO_ANTENNA_ROUNDS  = 5
export ECO_TIE_DISTANCE_UM = 20
export ECO_WEAK_DRIVER_UM  = 50
