# ----------------------------------------------------------------------
# read_constraints.tcl
# Block constraints read again inside a stage
# ----------------------------------------------------------------------

# An exception loses a pin when its cell is rebuilt (scan flops), and with
# an empty -to list it widens to every path from its clock. The exceptions
# are therefore removed and the constraints read again in full.
foreach clock [all_clocks] {
  sta::unset_path_exceptions -from $clock
}
foreach port {core_rst_n hresetn scan_en} {
  sta::unset_path_exceptions -from [get_ports $port]
}

source $::env(BLOCK_SDC_FILE)

# The flow's own slew limit, under the library's 2.5 ns, so that the
# design repairs buffer slow nets before routing. In route_05 a nand2_1
# drove 155 fF at 1.44 ns into the gate in front of hb0's A_WEN, whose pin
# then saw 0.810 ns against the macro's 0.595 ns, and an a21oi_1 on the
# worst path drove 167 fF at 2.14 ns; neither broke 2.5 ns, so no repair
# touched them. Sign-off reads the constraints alone, without this limit.
set_max_transition $::env(FLOW_MAX_TRANSITION_NS) [current_design]

# The shift mode runs on the same tree and the same placement, so scan
# paths are timed here too and get their hold repair, and scan_en is
# buffered to the fanout limit. The enable is static in either mode and
# is not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
