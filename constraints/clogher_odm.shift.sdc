# ----------------------------------------------------------------------
# clogher_odm.shift.sdc
# Scan shift mode constraints of the demodulator block
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# The tester drives one 25 MHz clock on both clock pins
create_clock -name scan_clk -period 40.0 [get_ports {core_clk hclk}]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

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
# scan_clk interfaces
# ======================================================================

set scan_edge [at_mean_arrival scan_clk]

# Scan chains, south edge
set_input_delay  {*}$scan_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0  [get_ports {scan_out[*]}]

# Functional pins get the same budget as the scan pins, so every port
# path is constrained while the flops shift.
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready link_in[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid link_out[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$scan_edge -max 10.0 $functional_inputs
set_input_delay  {*}$scan_edge -min 0.0  $functional_inputs
set_output_delay {*}$scan_edge -max 10.0 $functional_outputs
set_output_delay {*}$scan_edge -min 0.0  $functional_outputs
