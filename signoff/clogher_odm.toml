# ----------------------------------------------------------------------
# clogher_odm.toml
# Sign-off configuration of the demodulator block
# ----------------------------------------------------------------------

include = "signoff/clogher_odm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/clogher_odm/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/clogher_odm/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/clogher_odm/base/6_final.gds"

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
