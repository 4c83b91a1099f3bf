# ----------------------------------------------------------------------
# clogher_odm.func.sdc
# Functional mode constraints of the demodulator block
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks hclk]

# ======================================================================
# Test controls
# ======================================================================

# Scan shift is off in functional mode, so every scan mux selects D and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in functional mode, not bypassed.
set_case_analysis 0 [get_ports test_mode]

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
# core_clk interfaces
# ======================================================================

set core_edge [at_mean_arrival core_clk]

# Sample stream, north edge
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_edge -max 2.5 $sample_inputs
set_input_delay  {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 2.5 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# Symbol stream, south edge
set symbol_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -max 3.2 $symbol_outputs
set_output_delay {*}$core_edge -min 0.0 $symbol_outputs
set_input_delay  {*}$core_edge -max 3.2 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports m_axis_tready]

# SoC link, west in and east out
set_input_delay  {*}$core_edge -max 3.9 [get_ports {link_in[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {link_in[*]}]
set_output_delay {*}$core_edge -max 3.9 [get_ports {link_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {link_out[*]}]

# Scan chains 0 to 14, south edge
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 3.5 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.5 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# ======================================================================
# hclk interfaces
# ======================================================================

set ahb_edge [at_mean_arrival hclk]

# AHB-Lite slave, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$ahb_edge -max 9.0 $ahb_inputs
set_input_delay  {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_outputs

# Interrupt, south edge
set_output_delay {*}$ahb_edge -max 9.0 [get_ports irq]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports irq]

# Scan chain 15, south edge
set_input_delay  {*}$ahb_edge -max 9.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ahb_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_edge -max 9.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports {scan_out[15]}]

# ======================================================================
# Resets
# ======================================================================

# core_rst_n is asynchronous and only reaches the core reset
# synchronizer, which releases it on core_clk. The bound keeps the
# assertion within half a core_clk period of the pin.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn is released synchronously to hclk by the AHB system and clears
# the bridge directly, so its release is an hclk input with the AHB
# budget and recovery and removal are timed at the bridge.
set_input_delay {*}$ahb_edge -max 9.0 [get_ports hresetn]
set_input_delay {*}$ahb_edge -min 0.0 [get_ports hresetn]

# The core sees hresetn only through the two-stage copy in the control
# registers, which resolves its level. Only a bound is kept there: the
# 9.0 ns input delay of the pin and 3.5 ns inside the block.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_csr.u_hclk_reset_sync.*/D}]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_csr.u_hclk_reset_sync.*/D}]

# ======================================================================
# Crossings between core_clk and hclk
# ======================================================================

# Request toggle into its three-stage synchronizer. A single bit whose
# value is resolved by the synchronizer, so only a bound is kept.
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_csr.u_req_sync.*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_csr.u_req_sync.*/D}]

# Acknowledge toggle into its three-stage synchronizer.
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_ack_sync.*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_ack_sync.*/D}]

# Core reset copy into the AHB side. A single level, synchronized.
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_core_reset_sync.*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_core_reset_sync.*/D}]

# Interrupt level into its synchronizer.
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_irq_sync.*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ahb_bridge.u_irq_sync.*/D}]

# Held request address and data are stable from their toggle until the
# acknowledge returns, and the core reads them at least two core_clk
# cycles after the toggle is synchronized. One core_clk period bounds
# their skew against the toggle.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Held acknowledge data and error are stable until the next request,
# and the bridge reads them after the three-stage acknowledge
# synchronizer. The same bound applies.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
