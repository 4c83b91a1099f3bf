# ----------------------------------------------------------------------
# a0_eco_final.tcl
# A0 ECO, last stages: setup and hold repair on the sign-off parasitics
# ----------------------------------------------------------------------

# The flow's own extraction read the worst solver path of the eco
# variant 0.30 ns better than the sign-off command's (+0.188 against
# -0.115 ns), so the last repair reads the command's own parasitics of
# that database: the slow corner for setup, the fast corner for hold. It
# sizes for setup and buffers for hold (no buffer is removed), legalizes only new and
# changed cells, routes only the touched nets again and places the
# fillers. The result is the 6_1_fill database of the variant that the
# make target gives (a0_r1 for the first round, a0 for the second).

set flow_dir    [file dirname [file normalize [info script]]]
set start_dir   $::env(FINAL_START_DIR)
set spef_dir    $::env(FINAL_SPEF_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# Margins on the command's parasitics, for the wires that the repair
# routes again; the setup margin is the round's (flow/eco.mk)
set setup_margin_ns $::env(FINAL_SETUP_MARGIN_NS)
set hold_margin_ns  0.05

set slow_spef $spef_dir/slow_1p08V_125C.spef
set fast_spef $spef_dir/fast_1p32V_m40C.spef
foreach file [list $start_dir/6_final.odb $start_dir/6_final.sdc $start_dir/route.guide $slow_spef $fast_spef] {
  if {![file exists $file]} {
    utl::error FLW 840 "A0 ECO: no $file."
  }
}
file mkdir $results_dir $reports_dir
file copy -force $start_dir/6_final.odb $results_dir/6_0_final_start.odb
file copy -force $start_dir/6_final.sdc $results_dir/6_0_final_start.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_final_start.odb 6_0_final_start.sdc
set block [ord::get_db_block]
source $flow_dir/a0_eco_lib.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
late_ports 0.30 "on the sign-off parasitics"

# ======================================================================
# Repair
# ======================================================================

remove_fillers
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
source $flow_dir/electrical_size.tcl
# The kept guides count as used, so with the routing stage's adjustments
# the incremental route sent a resized driver's net round fb3 (route_39:
# 0.045 to 0.487 pF); it gets the full layer capacity, as in the repair
# after routing.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
set guides $results_dir/6_0_final_start.guide
live_guides $start_dir/route.guide $guides
read_guides $guides
global_route -start_incremental

# Sizing and pin swaps only: rebuffering needs each net's global route
# as a tree, and the incremental route of an earlier ECO stage left some
# without one (RSZ-0074 on u_ldl.g_mul[0].u_mul.p_sum[16]).
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $setup_margin_ns -repair_tns 100 -verbose
repair_timing -hold -skip_buffer_removal -hold_margin $hold_margin_ns -verbose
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
# A resized register can find no site within the legalization limit
# among the held cells (DPL-0036 in route_38's last round), so the
# resized registers then get their old masters back and the cells are
# legalized again.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 939 "A0 ECO: legalization failed ($message), resized registers get their old masters back."
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set master [lindex [dict get $before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  utl::info FLW 985 "A0 ECO: $restored registers restored to their old masters."
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only buffers and delay cells may be added, and nothing removed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\w*)$} [[$inst getMaster] getName]]} {
      utl::error FLW 841 "A0 ECO: $name added as [[$inst getMaster] getName]."
    }
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
if {[llength [$block getInsts]] != [dict size $before] + $added} {
  utl::error FLW 842 "A0 ECO: instances were removed."
}
utl::info FLW 843 "A0 ECO: [file tail $results_dir] stage, $added buffers added, $resized cells resized, $moved moved by legalization."

# ======================================================================
# Routing of the touched nets
# ======================================================================

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $before [$inst getName]] ||
        [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set changed 1
    }
  }
  if {!$changed && [dict exists $net_pins [$net getName]] && [dict get $net_pins [$net getName]] eq [lsort $pins]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 844 "A0 ECO: [file tail $results_dir] stage, $touched nets routed again."

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/eco_final_congestion.rpt
write_guides $results_dir/route.guide

set route_args [list -output_drc $reports_dir/eco_final_drc.rpt -verbose 1]
detailed_route {*}$route_args
# The diode nets take the incremental route's congestion allowance, or
# their guides are marked congested and the router refuses them (DRT-0352)
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}
eco_route_checks $reports_dir/eco_final_drc.rpt "[file tail $results_dir] stage"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results_dir/6_1_fill.odb
file copy -force $start_dir/6_final.sdc $results_dir/6_1_fill.sdc
file copy -force $start_dir/6_final.sdc $results_dir/6_final.sdc
