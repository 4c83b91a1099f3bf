# ----------------------------------------------------------------------
# clogher_odm.toml
# Sign-off configuration of the demodulator block
# ----------------------------------------------------------------------

include = "signoff/clogher_odm.limits.toml"
design  = "design.json"
patience = 4

# A0's final results: the last stage of the ECO on the base flow
# (flow/eco.mk); the ECO reads the command's parasitics of its eco
# variant with -D final=...
[vars]
final = "build/flow/results/ihp-sg13g2/clogher_odm/a0"

[files]
synth = "build/flow/results/ihp-sg13g2/clogher_odm/base/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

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
# Enable bench
# ----------------------------------------------------------------------

# CTRL.ENABLE cleared while a block is dropped, the drop ended by
# hydrophone 0. The next block must wait in the input buffer until ENABLE
# is set again. The control run keeps ENABLE set throughout.
[[extra_bench]]
top      = "odm_enable_tb"
files    = ["tb/odm_enable_tb.sv"]
plusargs = ["+test=disable +lead=interleaved +clear_at=10 +seed=1",
            "+test=disable +lead=interleaved +clear_at=800 +seed=2",
            "+test=disable +lead=whole +clear_at=10 +seed=3",
            "+test=disable +lead=whole +clear_at=800 +seed=4",
            "+test=disable +lead=repeat1 +clear_at=800 +seed=5",
            "+test=disable +lead=repeat2 +clear_at=10 +seed=6",
            "+test=control +lead=interleaved +seed=7",
            "+test=control +lead=repeat1 +seed=8"]
