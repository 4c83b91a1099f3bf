# ----------------------------------------------------------------------
# cts.tcl
# Constraints on the built tree and timing repair
# ----------------------------------------------------------------------

# Port budgets follow the mean clock arrival, so the constraints are read
# again once the tree exists and the repair works against them.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] read_constraints.tcl]
source [file join [file dirname [file normalize [info script]]] rebuffer_strings.tcl]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -digits 3

source [file join [file dirname [file normalize [info script]]] sram_clock.tcl]
source [file join [file dirname [file normalize [info script]]] spare_clocks.tcl]

estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] clock_sinks.tcl]
source [file join [file dirname [file normalize [info script]]] clock_fanout.tcl]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
if {[remove_rebuffer_strings] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}

estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] link_hold.tcl]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
