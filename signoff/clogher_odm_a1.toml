# ----------------------------------------------------------------------
# clogher_odm_a1.toml
# Sign-off configuration of revision A1
# ----------------------------------------------------------------------

include = "signoff/clogher_odm_a1.limits.toml"
design  = "build/a1/design.json"
patience = 4

# Result folders of A0 and A1, for runs on copies (-D a0=... -D a1=...)
[vars]
a0 = "build/flow/results/ihp-sg13g2/clogher_odm/a0"
a1 = "build/flow/results/ihp-sg13g2/clogher_odm/a1"

[files]
synth = "build/a1/flow/results/ihp-sg13g2/clogher_odm/a1/1_2_yosys.v"
odb   = "$a1/6_final.odb"
gds   = "$a1/6_final.gds"

# ----------------------------------------------------------------------
# Metal-only change on the routed A0 database
# ----------------------------------------------------------------------

# A1 rewires spare cells that A0 places, so every cell keeps its master,
# place and orientation, and only wires and vias from Metal1 to Metal5
# change. The supply layers above Metal5 carry no signal routing.
# A0 keeps the pivot strobe register that A1 reads, so no spare flop
# changes its clock leaf and the clock tree has no exception.
#
# The project's own checks of A1 are make targets: a1-xor compares every
# layer below Metal1 of the A1 and A0 GDS files and fails on any
# difference, and a1-eco fails unless the instance count and every
# instance's master, location and orientation equal A0's before and after
# routing, with no routing or antenna violation left.
[frozen]
start  = "$a0/6_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clogher_odm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clogher_odm.shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------
# Registers rebuilt by synthesis
# ----------------------------------------------------------------------

# Synthesis maps these register arrays as memories and regroups their
# words (its product_sum[0][100] holds the RTL's product_sum[2][26]), so
# matching by name pairs different bits.
[[retimed]]
registers = ["u_estimator.product_sum", "u_estimator.product_carry",
             "u_estimator.pair_half"]
reason    = "synthesis regroups the words of the estimator's product register arrays"

# Synthesis adds a register for the egress carrier filter
# (u_egress.data_carrier), fed from the solver's carrier count, so the
# next state of the skid buffer reads a register that the RTL lacks.
[[retimed]]
registers = ["u_egress.out_valid", "u_egress.out_last", "u_egress.out_data",
             "u_egress.skid_valid", "u_egress.skid_last", "u_egress.skid_data"]
reason    = "synthesis moves the egress carrier filter behind a register of its own"

# ----------------------------------------------------------------------
# Ports without logic
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are taken alike, so only HTRANS[1] is decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field is the 15-bit regularization value, so write data above bit 14 is not stored"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[17]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "these read-data bits are zero in every register, the ID value included"

# ----------------------------------------------------------------------
# Crossings between core_clk and hclk
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.req_toggle", "u_csr.ack_toggle", "u_csr.irq_core"]
reason = "request and acknowledge toggles and the interrupt level, each one bit into a synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
reason = "core reset pin, asserted asynchronously and released by the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_csr.u_hclk_reset_sync.stage"]
reason = "AHB reset level into the core side copy that holds the crossing flops clear"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.second"]
reason = "released core reset into the AHB side copy that holds the crossing flops clear"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.req_addr", "u_ahb_bridge.req_wdata", "u_ahb_bridge.req_write"]
reason = "held request, stable from its toggle to the acknowledge and decoded only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.ack_rdata", "u_csr.ack_error"]
reason = "held read data and error, stable until the next request and read only after the acknowledge synchronizer"

# ----------------------------------------------------------------------
# Port budgets the limits leave out
# ----------------------------------------------------------------------

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name   = "core_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "hclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "core_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------
# Pivot-guard bench
# ----------------------------------------------------------------------

# The design's bench is that of A0. The guard, its STATUS bit and the
# cases with a pivot of zero or below are run by this one.
[[extra_bench]]
top      = "odm_a1_tb"
files    = ["build/a1/src/tb/odm_a1_tb.sv"]
plusargs = ["+test=guard_cases +case=a1_zero,a1_negative,a1_saturate",
            "+test=guard_idle +case=workload +blocks=2 +seed=2",
            "+test=guard_ahb +case=a1_negative +seed=3",
            "+test=guard_reset +case=a1_saturate +seed=4",
            "+test=guard_clear +case=a1_zero +seed=5"]

# ----------------------------------------------------------------------
# Enable bench
# ----------------------------------------------------------------------

# The A0 bench of CTRL.ENABLE cleared during a dropped block, from the
# copy that a1-source makes of the tb folder. Its vectors come from an
# A0 case without a pivot of zero or below, so GUARD must stay 0.
[[extra_bench]]
top      = "odm_enable_tb"
files    = ["build/a1/src/tb/odm_enable_tb.sv"]
plusargs = ["+test=disable +lead=interleaved +clear_at=10 +seed=1",
            "+test=disable +lead=interleaved +clear_at=800 +seed=2",
            "+test=disable +lead=whole +clear_at=10 +seed=3",
            "+test=disable +lead=whole +clear_at=800 +seed=4",
            "+test=disable +lead=repeat1 +clear_at=800 +seed=5",
            "+test=disable +lead=repeat2 +clear_at=10 +seed=6",
            "+test=control +lead=interleaved +seed=7",
            "+test=control +lead=repeat1 +seed=8"]
