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
foreach port {core_rst_n hresetn} {
  sta::unset_path_exceptions -from [get_ports $port]
}

source $::env(BLOCK_SDC_FILE)
