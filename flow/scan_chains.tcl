# ----------------------------------------------------------------------
# scan_chains.tcl
# Stitch scan chains by location per clock domain
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Chains 0 to 14 take the core_clk flops in columns from west to east,
# chain 15 takes the hclk flops.
set core_chains 15
set ahb_chain   15

# ======================================================================
# Clock domain of each flop
# ======================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Port that clocks a pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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

set ::flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set ::flops $inst [clock_port [$inst findITerm CLK]]
  }
}

# ======================================================================
# Synchronizer first stages
# ======================================================================

# A flop whose D cone reaches a flop of the other domain within a few
# gates is the first stage of a synchronizer (or a held-data capture),
# and so is a flop cleared straight from a reset pin. A chain must not
# end there, or the scan path becomes a crossing.
proc first_stage {inst domain} {
  set reset [$inst findITerm RESET_B]
  if {[$reset getNet] ne "NULL"} {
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
      if {[dict exists $::flops $source]} {
        if {[dict get $::flops $source] ne $domain} {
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

# ======================================================================
# Chain order
# ======================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a column and down the east half, so that both
# ends of the chain lie at the south edge beside its pins.
proc column_order {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $west $east] {lindex $item 0}]
}

set core_flops {}
set ahb_flops {}
dict for {inst port} $::flops {
  switch $port {
    core_clk { lappend core_flops $inst }
    hclk     { lappend ahb_flops $inst }
    default  { utl::error FLW 942 "Scan: [$inst getName] is clocked from no clock port." }
  }
}

set chains {}
set core_sorted [lmap item [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $item 0}]
set total [llength $core_sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [list core_clk [column_order [lrange $core_sorted $first $last]]]
}
dict set chains $ahb_chain [list hclk [column_order $ahb_flops]]

# ======================================================================
# Stitching
# ======================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc q_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A buffer beside each scan port, because a port that switches must not
# meet a flop directly. It returns the net that it drives.
proc port_buffer {block in_net port name {out_net ""}} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  if {$out_net eq ""} {
    set out_net [odb::dbNet_create $block "${name}_net"]
  }
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $out_net

  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out_net
}

dict for {chain entry} $chains {
  lassign $entry domain members

  # Move a synchronizer stage away from the chain end
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [first_stage [lindex $members $end] $domain]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set tail [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $tail]]
  }

  set net [port_buffer $block [port_net $block "scan_in\[$chain\]"] "scan_in\[$chain\]" "scan_in_buffer_$chain"]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [q_net $block $inst]
  }

  # scan_out is tied low in the RTL until the chain takes it over
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    set tie [net_driver $old_net]
    if {$tie ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $out_bterm connect $out_net
  port_buffer $block $net "scan_out\[$chain\]" "scan_out_buffer_$chain" $out_net

  utl::info FLW 941 "Scan chain $chain ($domain): [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}
