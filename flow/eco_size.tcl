# ----------------------------------------------------------------------
# eco_size.tcl
# Setup repair by sizing on extracted wires, touched nets rerouted
# ----------------------------------------------------------------------

# A repair on the extracted wires: gates are sized, like pins swapped and
# a few cells moved, only new, resized and moved cells are legalized, and
# only the nets of changed cells are routed again against the first
# route's guides.
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# The extraction of the routed database runs in a session of its own
# (flow/extract.tcl), and each corner reads it with its capacitance spread.
set nominal $::env(RESULTS_DIR)/5_2_route_size_before.spef
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$nominal \
  openroad -exit -no_init -threads $::env(NUM_CORES) $flow_dir/extract.tcl >@ stdout 2>@ stderr
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in  [open $nominal r]
  set text [read $in]
  close $in
  set out [open $::env(RESULTS_DIR)/5_2_route_size_before_$corner.spef w]
  puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $out
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_size_before_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ======================================================================
# Repair
# ======================================================================

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

source $flow_dir/fastroute.tcl
source $flow_dir/routed_settings.tcl

source $flow_dir/diode_fanout.tcl
source $flow_dir/electrical_size.tcl
source $flow_dir/tie_cells.tcl
source $flow_dir/weak_drivers.tcl
source $flow_dir/guides.tcl

# The kept guides count as used, so with the stage's adjustments the
# incremental route found the estimator's region full and sent a touched
# net of three pins 100 um apart round fb3 (0.5 pF). It gets the full
# layer capacity, and the detailed route sees the real wires.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set guides $::env(RESULTS_DIR)/5_2_route_size.guide
live_guides $::env(RESULTS_DIR)/route.guide $guides
read_guides $guides
global_route -start_incremental

# The router's antenna repair may have put a net over the fanout limit
set split_buffers [split_diode_nets $::env(NET_MAX_FANOUT)]

source $flow_dir/crossing_nets.tcl
set crossing_held [hold_bank_crossing_nets]

set over_limit [dict create]
foreach net [electrical_violator_nets] {
  dict set over_limit [[sta::sta_to_db_net $net] getName] 1
}
utl::info FLW 912 "Nets over a slew or capacitance limit before the repair: [dict size $over_limit]."
move_ties_to_loads $::env(ECO_TIE_DISTANCE_UM) $over_limit

# Buffer removal merges nets, which the incremental route cannot follow
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(ECO_TNS_END_PERCENT) -verbose
size_electrical_drivers
pull_buffers_to_weak_drivers $::env(ECO_SETUP_MARGIN_NS) $::env(ECO_WEAK_DRIVER_UM) 200

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $crossing_held {
  $inst setDoNotTouch 0
}

# Only buffers may be added, and nothing removed
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    utl::error FLW 980 "Sizing repair: [$inst getName] added as [[$inst getMaster] getName]."
  }
  incr added
}
if {[llength [$block getInsts]] != [dict size $before] + $added} {
  utl::error FLW 989 "Sizing repair: instances were removed."
}
utl::info FLW 983 "Sizing repair: $added buffers added, $split_buffers of them for diode fanout."

# ======================================================================
# Routing of the touched nets
# ======================================================================

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $before [$inst getName]] ||
        [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  if {!$moved && [dict exists $net_pins [$net getName]] && [dict get $net_pins [$net getName]] eq [lsort $pins]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }

  incr touched
}
utl::info FLW 981 "Sizing repair: $touched nets routed again."

# The incremental route may end with congestion where the first route had
# none, and the detailed route settles the few touched nets there.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_size.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_size_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The diode nets take the incremental route's congestion allowance, or
# their guides are marked congested and the router refuses them (DRT-0352)
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}

# The A0 ECO starts from these guides, since route.guide holds the first
# route of every net that this stage routed again
write_guides $::env(RESULTS_DIR)/5_3_route.guide

# Every net with a driver and a load carries a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 986 "Sizing repair: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]."
}
