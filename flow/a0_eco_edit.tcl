# ----------------------------------------------------------------------
# a0_eco_edit.tcl
# A0 ECO, first stage: scan chain ends, late port clocks, split tie nets
# ----------------------------------------------------------------------

# Starts from the final database of the base flow (route_23) and edits:
#
# * chain ends: a grid spare flop at the head or tail of a scan chain is
#   moved inward behind the first (or ahead of the last) flop on a plain
#   leaf, so that no chain end is clocked through a spare clock gate;
# * port clocks: each level-7 buffer of the register tree above a port
#   register that arrives more than 0.30 ns (derated) after the mean of the
#   core_clk registers takes its clock from the input of its level-6
#   parent, is moved halfway to its leaves, and is sized to buf_16; its
#   buf_4 leaves become buf_8 and the driver of its new input net buf_16;
# * the three spare tie nets that the sign-off extraction splits are
#   routed again.
#
# Only new, resized and moved cells are legalized, and only the nets of
# changed cells are routed again. The second stage (flow/a0_eco_size.tcl)
# repairs timing on the extracted result.

set flow_dir    [file dirname [file normalize [info script]]]
set start_odb   $::env(ECO_START_ODB)
set start_sdc   $::env(ECO_START_SDC)
set start_guide $::env(ECO_START_GUIDES)
set start_spef  $::env(ECO_START_SPEF)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# A port register later than this after the mean core_clk arrival (slow
# corner, derated) has its level-7 buffer moved up a level.
set late_ns 0.30
# Spare tie nets that the extraction of route_23 split
set reroute_nets {spare_c32_r08_low1 spare_c19_r00_low0 spare_c23_r11_low1}

foreach file [list $start_odb $start_sdc $start_guide $start_spef] {
  if {![file exists $file]} {
    utl::error FLW 800 "A0 ECO: no $file."
  }
}
file mkdir $results_dir $reports_dir
file copy -force $start_odb $results_dir/6_0_start.odb
file copy -force $start_sdc $results_dir/6_0_start.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
source $flow_dir/a0_eco_lib.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

# ======================================================================
# Netlist queries
# ======================================================================

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 801 "A0 ECO: [plain_name $inst] has no pin $pin."
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc swap_master {inst master} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$::db findMaster $master]
  $inst setDoNotTouch $keep
}

# ======================================================================
# Start state
# ======================================================================

# Fillers are placed again at the end of the second stage
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $flow_dir/fastroute.tcl
source $flow_dir/routed_settings.tcl
source $flow_dir/guides.tcl
set live_guide $results_dir/6_0_start.guide
# The kept guides count as used, so with the routing stage's adjustments
# the incremental route sent a resized driver's net round fb3 (route_39:
# 0.045 to 0.487 pF); it gets the full layer capacity, as in the repair
# after routing.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}
live_guides $start_guide $live_guide
read_guides $live_guide
global_route -start_incremental

# ======================================================================
# Scan chain ends
# ======================================================================

# A grid spare flop whose clock comes from a spare clock gate's leaf
proc gated_spare {inst} {
  if {![regexp {^spare_c[0-9]+_r[0-9]+_flop$} [plain_name $inst]]} {
    return 0
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match spare_clock_buffer_* [plain_name $driver]]}]
}

# The scan path from a net to the next SCD pin or to the scan_out
# buffer may run through hold and repair buffers. The result is the next
# flop (or OUT) and the entry pin: the first pin from which the path
# carries nothing else, so that moving it moves the path's own buffers.
proc is_path_buffer {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate\w*)$} [[$inst getMaster] getName]]
}

proc scan_next {net chain} {
  set out_buffer [$::block findInst scan_out_buffer_$chain]
  set found {}
  set todo [list [list $net {}]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] here path
    set todo [lrange $todo 1 end]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$inst eq $out_buffer} {
        lappend found [list OUT [concat $path [list $iterm]]]
      } elseif {$pin eq "SCD"} {
        lappend found [list $inst [concat $path [list $iterm]]]
      } elseif {$pin eq "A" && [is_path_buffer $inst] && [llength $path] < 8} {
        lappend todo [list [output_net $inst] [concat $path [list $iterm]]]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 803 "A0 ECO: scan chain $chain has [llength $found] successors at [$net getName]."
  }
  lassign [lindex $found 0] next path
  set entry [lindex $path end]
  for {set i [expr {[llength $path] - 2}]} {$i >= 0} {incr i -1} {
    set buffer [[lindex $path $i] getInst]
    if {[llength [[output_net $buffer] getITerms]] != 2 || [llength [[output_net $buffer] getBTerms]] != 0} {
      break
    }
    set entry [lindex $path $i]
  }
  return [list $next $entry]
}

# Members and the entry pin of each, from the scan_in buffer's net; the
# last entry pin leads to the scan_out buffer.
proc chain_members {chain} {
  set in_buffer [$::block findInst scan_in_buffer_$chain]
  if {$in_buffer eq "NULL" || [$::block findInst scan_out_buffer_$chain] eq "NULL"} {
    utl::error FLW 802 "A0 ECO: scan chain $chain has no port buffers."
  }
  set members {}
  set entries {}
  set net [output_net $in_buffer]
  for {set count 0} {$count < 100000} {incr count} {
    lassign [scan_next $net $chain] next entry
    lappend entries $entry
    if {$next eq "OUT"} {
      return [list $members $entries]
    }
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  utl::error FLW 805 "A0 ECO: scan chain $chain does not end."
}

proc q_net {inst} {
  return [[$inst findITerm Q] getNet]
}

# An entry pin moved onto another net
proc move_entry {iterm net} {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $net
}

set chain_moves {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [chain_members $chain] members entries
  set last [expr {[llength $members] - 1}]
  set scan_in_net [output_net [$block findInst scan_in_buffer_$chain]]

  # Head: spares m0..m(k-1) go behind the first plain flop mk. Entry i
  # leads to member i, and entry last+1 to the scan_out buffer.
  set k 0
  while {$k <= $last && [gated_spare [lindex $members $k]]} {
    incr k
  }
  if {$k > 0 && $k < $last} {
    set plain [lindex $members $k]
    move_entry [lindex $entries $k] $scan_in_net
    move_entry [lindex $entries 0] [q_net $plain]
    move_entry [lindex $entries [expr {$k + 1}]] [q_net [lindex $members [expr {$k - 1}]]]
    lappend chain_moves "chain $chain head: [plain_name $plain] ahead of [join [lmap m [lrange $members 0 [expr {$k - 1}]] {plain_name $m}] {, }]"
    set members [concat [list $plain] [lrange $members 0 [expr {$k - 1}]] [lrange $members [expr {$k + 1}] end]]
    lassign [chain_members $chain] traced entries
    if {$traced ne $members} {
      utl::error FLW 806 "A0 ECO: scan chain $chain reads back in another order after the head move."
    }
  }

  # Tail: spares m(j+1)..m(last) go ahead of the last plain flop mj
  set j $last
  while {$j >= 0 && [gated_spare [lindex $members $j]]} {
    incr j -1
  }
  if {$j < $last && $j > 0} {
    set plain [lindex $members $j]
    move_entry [lindex $entries [expr {$j + 1}]] [q_net [lindex $members [expr {$j - 1}]]]
    move_entry [lindex $entries $j] [q_net [lindex $members $last]]
    move_entry [lindex $entries [expr {$last + 1}]] [q_net $plain]
    lappend chain_moves "chain $chain tail: [plain_name $plain] behind [join [lmap m [lrange $members [expr {$j + 1}] end] {plain_name $m}] {, }]"
    set members [concat [lrange $members 0 [expr {$j - 1}]] [lrange $members [expr {$j + 1}] end] [list $plain]]
  }

  # The chain must read back in the new order, ending on plain flops
  lassign [chain_members $chain] traced entries
  if {$traced ne $members} {
    utl::error FLW 815 "A0 ECO: scan chain $chain reads back in another order after the move."
  }
  foreach end [list [lindex $traced 0] [lindex $traced end]] {
    if {[gated_spare $end]} {
      utl::error FLW 807 "A0 ECO: scan chain $chain still ends on the gated spare flop [plain_name $end]."
    }
  }
}
utl::info FLW 808 "A0 ECO: [llength $chain_moves] chain ends moved: [join $chain_moves {; }]."

# ======================================================================
# Port clocks
# ======================================================================

set late [late_ports $late_ns "before the clock edits"]

set level7 {}
foreach inst $late {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {^clkbuf_7_[0-9]+_[0-9]+_core_clk_regs$} [plain_name $driver]]} {
      if {$driver ni $level7} {
        lappend level7 $driver
      }
      break
    }
    set net [input_net $driver]
  }
}

set leaf_count 0
set parents {}
foreach buffer $level7 {
  set level6 [net_driver [input_net $buffer]]
  if {$level6 eq "NULL" || ![regexp {^clkbuf_6_} [plain_name $level6]]} {
    utl::error FLW 810 "A0 ECO: [plain_name $buffer] hangs on no level-6 buffer."
  }
  connect $buffer A [input_net $level6]
  set parent [net_driver [input_net $buffer]]
  if {$parent ne "NULL" && [regexp {^clkbuf_} [plain_name $parent]] && $parent ni $parents} {
    lappend parents $parent
  }

  set x 0
  set y 0
  set count 0
  foreach iterm [[output_net $buffer] getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf [$iterm getInst]
      lassign [centre $leaf] lx ly
      incr x $lx
      incr y $ly
      incr count
      if {[[$leaf getMaster] getName] eq "sg13g2_buf_4"} {
        swap_master $leaf sg13g2_buf_8
        incr leaf_count
      }
    }
  }
  lassign [$buffer getLocation] bx by
  $buffer setLocation [expr {($bx + $x / $count) / 2}] [expr {($by + $y / $count) / 2}]
  $buffer setPlacementStatus PLACED
  swap_master $buffer sg13g2_buf_16
  touch [output_net $buffer]
  touch [input_net $buffer]
}
foreach parent $parents {
  if {[[$parent getMaster] getName] ne "sg13g2_buf_16"} {
    swap_master $parent sg13g2_buf_16
  }
}
utl::info FLW 811 "A0 ECO: [llength $level7] level-7 buffers moved up a level and halfway to their leaves, [llength $parents] parents and $leaf_count leaves sized up."

# ======================================================================
# Spare tie nets that the extraction splits
# ======================================================================

foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 812 "A0 ECO: no net $name."
  }
  touch $net
}

# ======================================================================
# Legalization and routing of the touched nets
# ======================================================================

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

if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 813 "A0 ECO: the edits added or removed instances."
}

# Nets of every moved or resized cell, besides the edited ones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
}
set wire_count 0
dict for {name net} $touched_nets {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wire_count
  }
}
utl::info FLW 814 "A0 ECO: [dict size $touched_nets] touched nets, $wire_count wires removed."

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/eco_edit_congestion.rpt
write_guides $results_dir/6_0_edit.guide

set route_args [list -output_drc $reports_dir/eco_edit_drc.rpt -verbose 1]
detailed_route {*}$route_args
# The diode nets take the incremental route's congestion allowance, or
# their guides are marked congested and the router refuses them (DRT-0352)
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr antenna_rounds
}

eco_route_checks $reports_dir/eco_edit_drc.rpt "edit stage"

write_db $results_dir/6_0_edit.odb
