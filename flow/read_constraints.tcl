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

# The shift mode runs on the same tree and the same placement, so scan
# paths are timed here too and get their hold repair, and scan_en is
# buffered to the fanout limit. The enable is static in either mode and
# is not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
