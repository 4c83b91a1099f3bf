# ----------------------------------------------------------------------
# clogher_odm.limits.toml
# Sign-off limits of the demodulator block
# ----------------------------------------------------------------------

# Planned size: the requirements' figure of about 32,000 cells
kind  = "block"
kit   = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "link_in*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "link_out*"
modes     = ["func"]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
max    = 18000

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Die of 2779.20 x 1402.38 um, from 50% starting utilization of the
# frozen netlist, east-west twice the north-south side
[[goal]]
figure = "die_area_um2"
max    = 3900000

# ----------------------------------------------------------------------
# Energy
# ----------------------------------------------------------------------

# Energy of the whole workload run, 20% below release 1.0 (63,086 nJ,
# 133.78 mW over 471.6 us); the block period goal keeps the throughput
[[goal]]
figure = "workload_energy_nj"
max    = 50400
