# ----------------------------------------------------------------------
# a0_eco_size.tcl
# A0 ECO, second stage: setup and hold repair on the extracted edit
# ----------------------------------------------------------------------

# Reads the first stage's database with its extraction, repairs setup by
# sizing and buffering (no buffer is removed, since the incremental route
# cannot follow merged nets) and hold by buffers, sizes up drivers over a
# slew or load limit, legalizes only new and changed cells, routes only
# the touched nets again, and places the fillers. The result is the
# 6_1_fill database of the eco variant, from which the flow's last steps
# make the final database, parasitics and GDS.

set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set port_late_ns 0.30
# Hold margin of the repair; setup takes the flow's margin of the repair
# after routing (ECO_SETUP_MARGIN_NS)
set hold_margin_ns 0.08
set reports_dir $::env(REPORTS_DIR)

foreach file [list $results_dir/6_0_edit.odb $results_dir/6_0_start.sdc $results_dir/6_0_edit.guide] {
  if {![file exists $file]} {
    utl::error FLW 830 "A0 ECO: no $file."
  }
}

# The extraction runs in a session of its own (flow/extract.tcl), and each
# corner reads it with its capacitance spread, as in the repair after
# routing.
set nominal $results_dir/6_0_edit.spef
exec env EXTRACT_ODB=$results_dir/6_0_edit.odb EXTRACT_SPEF=$nominal \
  openroad -exit -no_init -threads $::env(NUM_CORES) $flow_dir/extract.tcl >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_edit.odb 6_0_start.sdc
set block [ord::get_db_block]
source $flow_dir/a0_eco_lib.tcl
set_propagated_clock [all_clocks]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in  [open $nominal r]
  set text [read $in]
  close $in
  set out [open $results_dir/6_0_edit_$corner.spef w]
  puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $out
  read_spef -corner $corner $results_dir/6_0_edit_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
late_ports $port_late_ns "after the edits, extracted"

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
source $flow_dir/guides.tcl
source $flow_dir/diode_fanout.tcl
source $flow_dir/electrical_size.tcl
# The kept guides count as used, so with the routing stage's adjustments
# the incremental route sent a resized driver's net round fb3 (route_39:
# 0.045 to 0.487 pF); it gets the full layer capacity, as in the repair
# after routing.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set guides $results_dir/6_0_size.guide
live_guides $results_dir/6_0_edit.guide $guides
read_guides $guides
global_route -start_incremental

set split_buffers [split_diode_nets $::env(NET_MAX_FANOUT)]

# Rebuffering builds each net's tree from the kept guides, and some of
# them no longer reach every pin of a net that an earlier repair resized
# (RSZ-0074), so setup is repaired by sizing and pin swaps only
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns $::env(ECO_TNS_END_PERCENT) -verbose
repair_timing -hold -skip_buffer_removal \
  -hold_margin $hold_margin_ns -verbose
size_electrical_drivers

# The hold repair legalizes by itself and may move a cell across an edge
# bank (flow/bank_sides.tcl)
restore_bank_sides
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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

# Only buffers and delay cells may be added, and nothing removed
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\w*)$} [[$inst getMaster] getName]]} {
    utl::error FLW 831 "A0 ECO: [$inst getName] added as [[$inst getMaster] getName]."
  }
  incr added
}
if {[llength [$block getInsts]] != [dict size $before] + $added} {
  utl::error FLW 832 "A0 ECO: instances were removed."
}
utl::info FLW 833 "A0 ECO: $added buffers added, $split_buffers of them for diode fanout."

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
utl::info FLW 834 "A0 ECO: $touched nets routed again after the repair."

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/eco_size_congestion.rpt
# A1's metal-only ECO reads these guides
write_guides $results_dir/route.guide

set route_args [list -output_drc $reports_dir/eco_size_drc.rpt -verbose 1]
detailed_route {*}$route_args
# The diode nets take the incremental route's congestion allowance, or
# their guides are marked congested and the router refuses them (DRT-0352)
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}
eco_route_checks $reports_dir/eco_size_drc.rpt "size stage"

# ======================================================================
# Fill
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results_dir/6_1_fill.odb
file copy -force $results_dir/6_0_start.sdc $results_dir/6_1_fill.sdc
