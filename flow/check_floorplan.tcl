# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ----------------------------------------------------------------------

set project_root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file $project_root/build/flow/results/ihp-sg13g2/clogher_odm/base/3_place.odb
}
read_db $odb_file
set block [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

# ======================================================================
# Targets
# ======================================================================

set macro_orientation {
  hb0 R0  hb1 R0  hb2 R0  hb3 R0
  fb0 R0  fb2 R0  fb1 MX  fb3 MX
  nm0 MX  nm1 MX
}
set macro_keep_out_um  10.0
set utilization_limits {40.0 70.0}
set spare_reach_um     60.0
set link_column_um     100.0
set guard_reach_um     40.0
set guard_pattern      {u_ldl.pivot\\*}
set chain_count        16
set chain_domains      {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk
                        8 core_clk 9 core_clk 10 core_clk 11 core_clk 12 core_clk 13 core_clk 14 core_clk 15 hclk}
set pin_edges {
  {^(core_clk|core_rst_n|hclk|hresetn)$}     north
  {^s_axis_}                                 north
  {^ahb_}                                    north
  {^m_axis_}                                 south
  {^irq$}                                    south
  {^(scan_en|test_mode|scan_in|scan_out)}    south
  {^link_in}                                 west
  {^link_out}                                east
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}

if {[info exists ::env(GUARD_PATTERN)]} {
  set guard_pattern $::env(GUARD_PATTERN)
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ======================================================================
# Macros
# ======================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  }
}
set wrong {}
dict for {wrapper orientation} $macro_orientation {
  if {![dict exists $macros $wrapper]} {
    lappend wrong "$wrapper missing"
    continue
  }
  set inst [dict get $macros $wrapper]
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "$wrapper [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$wrapper [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "$wrapper outside the core"
  }
}
verdict macros [expr {![llength $wrong] && [dict size $macros] == 10}] "[dict size $macros] SRAMs, orientation R0 or MX as planned [join $wrong {, }]"

# Pins face their logic band: south for R0, north for MX
set facing {}
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_y $y
      }
    }
  }
  set below [llength [lmap y $pin_y {expr {$y < $centre ? 1 : [continue]}}]]
  set side [expr {$below == [llength $pin_y] ? "south" : ($below == 0 ? "north" : "mixed")}]
  set expected [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
  if {$side ne $expected} {
    lappend facing "$wrapper $side"
  }
}
verdict macro_pins [expr {![llength $facing]}] "signal pins on the edge facing the logic [join $facing {, }]"

# ======================================================================
# Keep-outs and utilization
# ======================================================================

set keep [ord::microns_to_dbu $macro_keep_out_um]
set intruders 0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }

  # Fillers are not logic and do not count as placed cells
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    verdict placement 0 "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
  dict for {wrapper macro} $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keep && [$box xMin] < [$mbox xMax] + $keep &&
        [$box yMax] > [$mbox yMin] - $keep && [$box yMin] < [$mbox yMax] + $keep} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_keep_out_um um of an SRAM"

set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set macro_area 0.0
dict for {wrapper macro} $macros {
  set mbox [$macro getBBox]
  set macro_area [expr {$macro_area + [um [$mbox getDX]] * [um [$mbox getDY]]}]
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_density [expr {100.0 * $cell_area / $free_area}]
lassign $utilization_limits low high
verdict utilization [expr {$utilization >= $low && $cell_density <= $high}] \
  [format "%.1f%% of the core with SRAMs, cells fill %.1f%% of the free area (%d cells, %.0f um2)" $utilization $cell_density $cell_count $cell_area]

# ======================================================================
# Pins
# ======================================================================

set misplaced {}
set bad_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[regexp $pattern $name]} {
      set edge $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || ![llength $pins]} {
    lappend misplaced "$name unplaced or unplanned"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend bad_layer "$name $layer"
      }
      set actual [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" :
                       ([$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "inside")))}]
      if {$actual ne $edge} {
        lappend misplaced "$name $actual"
      }
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports on their planned edges [join [lrange $misplaced 0 9] {, }]"
verdict pin_layers [expr {![llength $bad_layer]}] "signal pins on Metal1 to Metal5 [join [lrange $bad_layer 0 9] {, }]"

# ======================================================================
# Link stages
# ======================================================================

# Synthesis names the east stage after the link_out port it drives
set link_counts [dict create west 0 east 0]
set link_astray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_link.* $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set box  [$inst getBBox]
  set side [expr {[string match u_link.west_stage* $name] ? "west" : "east"}]
  dict incr link_counts $side
  if {$side eq "west"} {
    set reach [um [expr {[$box xMax] - [$core xMin]}]]
  } else {
    set reach [um [expr {[$core xMax] - [$box xMin]}]]
  }
  if {$reach > $link_column_um} {
    lappend link_astray [format "%s %.0f um" $name $reach]
  }
}
verdict link_stages [expr {![llength $link_astray] && [dict get $link_counts west] == 144 && [dict get $link_counts east] == 144}] \
  "[dict get $link_counts west] west and [dict get $link_counts east] east stage registers, [llength $link_astray] over $link_column_um um from their edge [join [lrange $link_astray 0 4] {, }]"

# ======================================================================
# Power grid and routing layers
# ======================================================================

set grid_layers {}
set grid_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict grid 0 "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr grid_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr grid_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set stray [lmap layer [dict keys $grid_layers] {expr {$layer in $supply_layers ? [continue] : $layer}}]
verdict grid_layers [expr {![llength $stray] && [dict exists $grid_layers Metal5] && [dict exists $grid_layers TopMetal1]}] \
  "supply shapes by layer: $grid_layers"
verdict grid_pins [expr {[dict keys $grid_pins] eq "TopMetal1"}] "supply pins by layer: $grid_pins"

set routing_layers {}
set settings [open $project_root/flow/config.mk]
foreach line [split [read $settings] \n] {
  if {[regexp {^export (MIN|MAX)_ROUTING_LAYER\s*=\s*(\S+)} $line -> bound layer]} {
    dict set routing_layers $bound $layer
  }
}
close $settings
verdict route_layers [expr {[dict get $routing_layers MAX] eq "Metal5" && [lsearch $signal_layers [dict get $routing_layers MIN]] >= 0}] \
  "signal routing [dict get $routing_layers MIN] to [dict get $routing_layers MAX]"

foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  verdict grid_$net_name $ok "check_power_grid [expr {$ok ? {clean} : $message}]"
}

# ======================================================================
# Scan chains
# ======================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The tree by level with a buffer every 100 um, a spare gate and its leaf
# buffer put 32 drivers between a grid spare flop and core_clk in route_23,
# so the walk stops only at 128, which no tree reaches.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flop whose SCD a net reaches, through buffers and delay cells only
proc next_in_chain {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
  }
  return "NULL"
}

proc reaches_port {net port} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# First stage of a synchronizer: cleared straight from a reset pin, or
# fed from a flop of the other clock within a few gates
proc first_stage {inst domain} {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    foreach bterm [[$reset getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[string match sg13g2_sdf* [[$source getMaster] getName]]} {
        if {[clock_port [$source findITerm CLK]] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    dict set scan_flops $inst 0
  } elseif {[string match sg13g2_df* $master_name]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$plain_flops == 0}] "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [dict get $chain_domains $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last "NULL"
  while {$net ne "NULL"} {
    set inst [next_in_chain $net]
    if {$inst eq "NULL"} {
      break
    }
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
      lappend chain_faults "chain $chain revisits [$inst getName]"
      break
    }
    dict set scan_flops $inst 1
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ne $domain} {
      lappend chain_faults "chain $chain holds [$inst getName] on $clock"
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$last eq "NULL" || $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[first_stage $last $domain]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set unchained [llength [lmap {inst seen} $scan_flops {expr {$seen ? [continue] : $inst}}]]
verdict chains [expr {![llength $chain_faults] && $unchained == 0}] \
  "$chain_count chains of [join $lengths { }] flops, $unchained scan flops on no chain [join [lrange $chain_faults 0 5] {, }]"

# ======================================================================
# Spares
# ======================================================================

set spare_flops {}
set spare_gates {}
set spare_cells 0
# The gates and leaf buffers of the spare clocks are no spares
foreach inst [$block getInsts] {
  if {[string match spare_clock_* [$inst getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]] && ![string match *_diode* [$inst getName]]} {
    incr spare_cells
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match *_flop [$inst getName]]} {
      lappend spare_flops $point
    } elseif {[string match *_nand* [$inst getName]]} {
      lappend spare_gates $point
    }
  }
}
set share [expr {100.0 * $spare_cells / $cell_count}]
verdict spare_count [expr {$share >= 2.0}] [format "%d spare cells, %.2f%% of placed cells, %d spare flops" $spare_cells $share [llength $spare_flops]]

# Probe the row area on a 20 um grid for the nearest spare flop and gate
proc nearest {points x y} {
  set best 1e12
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
# Row points under a hard keep-out take no cells and are skipped
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_outs [$blockage getBBox]
  }
}
proc blocked {x y} {
  foreach box $::keep_outs {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set probe [ord::microns_to_dbu 20.0]
set worst 0.0
set worst_at {}
set probes 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {([$box yMin] - [$core yMin]) % ($probe * 2) > [$box dy]} {
    continue
  }
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $probe} {
    if {[blocked $x $y]} {
      continue
    }
    set reach [um [expr {round(max([nearest $spare_flops $x $y], [nearest $spare_gates $x $y]))}]]
    incr probes
    if {$reach > $worst} {
      set worst $reach
      set worst_at [list [um $x] [um $y]]
    }
  }
}
verdict spare_reach [expr {$worst <= $spare_reach_um}] [format "farthest row point %.1f um from a spare flop and gate, at (%s), %d probes" $worst [join $worst_at {, }] $probes]

set guard_insts {}
foreach inst [$block getInsts] {
  if {[string match $guard_pattern [$inst getName]]} {
    lappend guard_insts $inst
  }
}
set guard_mux 0
set guard_gate 0
if {[llength $guard_insts]} {
  set sum_x 0
  set sum_y 0
  foreach inst $guard_insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre_x [expr {$sum_x / [llength $guard_insts]}]
  set centre_y [expr {$sum_y / [llength $guard_insts]}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name] || [string match *_flop $name] || [string match *_diode* $name]} {
      continue
    }
    set box [$inst getBBox]
    set distance [um [expr {round(hypot(([$box xMin] + [$box xMax]) / 2 - $centre_x, ([$box yMin] + [$box yMax]) / 2 - $centre_y))}]]
    if {$distance <= $guard_reach_um} {
      if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        incr guard_mux
      } else {
        incr guard_gate
      }
    }
  }
}
verdict guard_group [expr {$guard_mux >= 16 && $guard_gate >= 12}] \
  "$guard_mux spare muxes and $guard_gate spare gates within $guard_reach_um um of $guard_pattern ([llength $guard_insts] registers)"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
