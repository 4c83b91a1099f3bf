# ----------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics after detailed routing
# ----------------------------------------------------------------------

# Some nets come out of detailed routing longer than any estimate before
# it, so slew, load, setup and hold are repaired once more on extracted
# wires. Only new and resized cells move.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/rebuffer_strings.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# ======================================================================
# Extraction
# ======================================================================

# The kit's extraction rules are nominal. The sign-off corners take the
# spread of its other rule sets as a capacitance scale, 1.12 at the slow
# corner and 0.88 at the fast, so each corner reads its own scaled copy.
define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in  [open $nominal r]
    set out [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
    set text [read $in]
    close $in
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

eco_extract 5_2_route_eco_before

# ======================================================================
# Repair
# ======================================================================

# Placement and cell of every instance before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Strings are removed before the repair, which sizes their loads again
remove_rebuffer_strings
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) \
  -repair_tns $::env(ECO_TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -verbose

# Unchanged cells are locked, so legalization moves only new and resized ones
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 960 "Cells new or resized by the repair: [expr {[llength [$block getInsts]] - [llength $held]}]."

# ======================================================================
# Routing again
# ======================================================================

# Kept wires came back to the detailed router as non-orthogonal pieces
# at off-grid SRAM and block pins (DRT-1010), and with those nets routed
# again as well the first pass still met 970,000 shorts and minimum-area
# errors against the kept wires. Every signal wire is therefore removed
# and the design is routed again from a new global route.
foreach net [$block getNets] {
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

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

eco_extract 5_2_route_eco
