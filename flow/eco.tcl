# ----------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics after detailed routing
# ----------------------------------------------------------------------

# Some nets come out of detailed routing longer than any estimate before
# it, so slew, load, setup and hold are repaired once more on extracted
# wires, and the design is routed again.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/rebuffer_strings.tcl
set spef_file $::env(RESULTS_DIR)/5_2_route_eco.spef

set_propagated_clock [all_clocks]

# ======================================================================
# Extraction
# ======================================================================

define_process_corner -ext_model_index 0 X

proc eco_extract {spef_file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

eco_extract $spef_file

# ======================================================================
# Repair
# ======================================================================

# The flow drops the repair settings of earlier stages before routing,
# so the ECO gets its own.
repair_design -verbose
remove_rebuffer_strings
repair_timing -setup -repair_tns $::env(ECO_TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -verbose

detailed_placement
check_placement -verbose

# ======================================================================
# Routing again
# ======================================================================

# Wires kept from the first detailed route met the router again as
# non-orthogonal pieces (DRT-1010) beside changed pins, so every signal
# wire is removed and the design is routed again from a new global route.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

source $flow_dir/route.tcl
global_route -congestion_iterations 30 -verbose
repair_antennas -iterations $::env(ECO_ANTENNA_ROUNDS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Diodes after global and after detailed routing, as in the stock stages
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

eco_extract $spef_file
