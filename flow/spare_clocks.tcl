# ----------------------------------------------------------------------
# spare_clocks.tcl
# Grid spare flops behind clock gates that close
# ----------------------------------------------------------------------

# A grid spare flop has no function until a metal change uses it, yet on
# a leaf of core_clk it is clocked every cycle. Each block of two by two
# grid flops therefore gets a clock gate and a leaf buffer of its own,
# tapped from the leaf net of one of them once the tree is built. Gates
# placed before the tree were balanced with the registers, and the tree
# builder delayed every leaf to match their deeper branches (285 delay
# buffers against 84, cts_03).
#
# The gate's enable is the Q of the block's first flop, whose D is tied
# low. Whatever its power-up state, the flop takes that zero at the
# latest on the first edge and closes its gate for good. A tie cell on
# GATE would stop the clock in timing and leave the flops unclocked.
# In shift mode SCE opens every gate, so the chains shift as before. A
# metal change that needs a grid flop moves GATE to its cluster's
# tie-high net.

set block [ord::get_db_block]
set db    [ord::get_db]
set gate_master   [$db findMaster sg13g2_slgcp_1]
set buffer_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set scan_enable   [[$block findBTerm scan_en] getNet]

# Grid flops by block of two columns and two rows
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c([0-9]+)_r([0-9]+)_flop$} [$inst getName] -> column row]} {
    dict lappend groups [format "%02d_%02d" [expr {[scan $column %d] / 2}] [expr {[scan $row %d] / 2}]] $inst
  }
}

proc block_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc spare_distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Gate, leaf buffer and the flops moved onto it
set old_leaves {}
set gate_count 0
set flop_count 0
dict for {key flops} $groups {
  lassign [block_centre $flops] x y
  set flops [lsort -command [list apply {{x y a b} {
    expr {[spare_distance $a $x $y] - [spare_distance $b $x $y]}
  }} $x $y] $flops]

  # The block's nearest flop gives the leaf net that is tapped
  set tap [[[lindex $flops 0] findITerm CLK] getNet]

  set gate   [odb::dbInst_create $block $gate_master spare_clock_gate_$key]
  set buffer [odb::dbInst_create $block $buffer_master spare_clock_buffer_$key]
  set gated  [odb::dbNet_create $block spare_clock_gated_$key]
  set leaf   [odb::dbNet_create $block spare_clock_leaf_$key]
  $gated setSigType CLOCK
  $leaf setSigType CLOCK

  [$gate findITerm CLK]  connect $tap
  [$gate findITerm SCE]  connect $scan_enable
  [$gate findITerm GATE] connect [[[lindex $flops end] findITerm Q] getNet]
  [$gate findITerm GCLK] connect $gated
  [$buffer findITerm A]  connect $gated
  [$buffer findITerm X]  connect $leaf

  foreach flop $flops {
    set clock [$flop findITerm CLK]
    set old [$clock getNet]
    if {$old ne $tap} {
      lappend old_leaves $old
    }
    $clock disconnect
    $clock connect $leaf
    incr flop_count
  }

  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr gate_count
}

# Leaf buffers left without a load
set removed 0
foreach net [lsort -unique $old_leaves] {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
    continue
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

global_connect
detailed_placement
utl::info FLW 923 "Spare clocks: $flop_count grid spare flops behind $gate_count gates, $removed unloaded leaf buffers removed."
