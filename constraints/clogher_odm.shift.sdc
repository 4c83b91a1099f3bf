# ----------------------------------------------------------------------
# clogher_odm.shift.sdc
# Scan shift mode constraints of the demodulator block
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# The tester drives one 25 MHz clock on both clock pins. Each pin gets a
# clock of its own, because the two trees differ by about 3 ns and every
# chain stays within one of them.
create_clock -name scan_core_clk -period 40.0 [get_ports core_clk]
create_clock -name scan_hclk     -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.200 [get_clocks {scan_core_clk scan_hclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_core_clk scan_hclk}]

# ======================================================================
# Test controls
# ======================================================================

# Every flop shifts from its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The reset synchronizers are bypassed, so the reset pins reach every flop.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts, so no
# flop is cleared in the middle of a pattern.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

# ======================================================================
# Derates, drivers and loads
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ======================================================================
# scan_core_clk interfaces
# ======================================================================

set core_edge [at_mean_arrival scan_core_clk]

# Scan chains 0 to 14, south edge
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 10.0 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0  $core_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0  $core_scan_out

# Functional pins get the same budget as the scan pins, so every port
# path is constrained while the flops shift.
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready link_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid link_out[*]}]
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# ======================================================================
# scan_hclk interfaces
# ======================================================================

set ahb_edge [at_mean_arrival scan_hclk]

# Scan chain 15, south edge
set_input_delay  {*}$ahb_edge -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ahb_edge -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_edge -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_edge -min 0.0  [get_ports {scan_out[15]}]

# AHB-Lite pins and the interrupt
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$ahb_edge -max 10.0 $ahb_inputs
set_input_delay  {*}$ahb_edge -min 0.0  $ahb_inputs
set_output_delay {*}$ahb_edge -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0.0  $ahb_outputs

# ======================================================================
# Paths between the two trees
# ======================================================================

# No chain crosses between the trees (make check-scan traces each chain
# within one clock), and while scan_en is high every flop captures its
# scan input, so the functional paths between the domains carry nothing.
# A bound of one test period is kept on them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_hclk] -to [get_clocks scan_core_clk]
set_false_path -hold -from [get_clocks scan_hclk] -to [get_clocks scan_core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_hclk]
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_hclk]
