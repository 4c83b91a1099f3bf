# ----------------------------------------------------------------------
# place_repair.tcl
# Setup repair of the placed design
# ----------------------------------------------------------------------

# The stock placement stage mends only slew, load and fanout. Setup is
# repaired here as well, against ideal clocks, so that placed timing is
# judged after sizing. The iterations are bounded, because the worst
# slack stops moving long before the total slack does (runs/place_12).
source [file join [file dirname [file normalize [info script]]] rebuffer_strings.tcl]

report_worst_slack -max -digits 3
repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
report_worst_slack -max -digits 3

if {[remove_rebuffer_strings] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
}

report_worst_slack -max -digits 3
report_tns -digits 3
