# ----------------------------------------------------------------------
# grt_repair.tcl
# Repairs after the global route and its guide file
# ----------------------------------------------------------------------

# The stock repair of the global route stage strings rebuffer cells in
# series as the placement repair does (ten on route_04's worst path).
# They are removed and the cells are sized again without new buffers.
# The incremental global route cannot follow two nets merging
# (GRT-0703), so after a removal the design is routed globally again,
# which takes about two minutes.
source [file join [file dirname [file normalize [info script]]] rebuffer_strings.tcl]
source [file join [file dirname [file normalize [info script]]] diode_fanout.tcl]

# Cells that the repairs moved across an edge bank go back to their
# side, and setup is repaired again, which the tool does not legalize by
# itself (the hold repair does)
global_route -start_incremental
if {[restore_bank_sides] > 0} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  global_route -start_incremental
  repair_timing_helper -setup -skip_gate_cloning
  detailed_placement
}
global_route -end_incremental

if {[remove_rebuffer_strings] > 0} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3

  global_route -start_incremental
  repair_timing_helper -setup -skip_buffering
  detailed_placement
  global_route -end_incremental

  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
}

# Antenna diodes over the fanout limit
global_route -start_incremental
if {[split_diode_nets $::env(NET_MAX_FANOUT)] > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)

# The antenna repair legalizes inside the tool too
global_route -start_incremental
if {[restore_bank_sides] > 0} {
  detailed_placement
}
global_route -end_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Guide file
# The flow writes route.guide before this hook, without the nets that the
# diode split makes and with those that the string removal takes away. It
# is written again from the final global route for the repair after routing.
write_guides $::env(RESULTS_DIR)/route.guide
