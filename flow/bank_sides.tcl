# ----------------------------------------------------------------------
# bank_sides.tcl
# Cells kept on their side of the edge FFT banks
# ----------------------------------------------------------------------

# The FFT banks stand at the west and east edges of the core, so the
# logic above and below one bank can be joined only around its inner
# end, up to 1.4 mm away. The repairs of the global-route stage legalize
# the whole design inside the tool with a reach of 100 rows (378 um),
# farther than a bank with its keep-outs is tall (157 um), and in route_30
# and route_31 they put adder cells of the estimator from band B under
# fb3. Their nets then ran round the bank (up to 0.56 pF) and setup
# missed by over 26 ns once routed. Placement leaves some gates across a
# bank from their pins as well. Such gates are moved first, then the side
# of every cell within a bank's span is recorded before the repairs, and
# a cell that has crossed is put back where it stood. A new cell goes to
# the side where most of its pins within the bank's span lie.

# Keep-out boxes of the banks that touch the west or east core edge
proc edge_bank_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
      continue
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set macro [$inst getBBox]
      if {[$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax] &&
          [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  return $boxes
}

# Banks whose span holds x, from the south, and the number of them whose
# middle lies below y: cells of one column with the same count lie on the
# same side of every bank
proc bank_column {x} {
  set column {}
  foreach box $::bank_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1} {
      lappend column $box
    }
  }
  return [lsort -integer -index 1 $column]
}

proc bank_slot {column y} {
  set slot 0
  foreach box $column {
    lassign $box x0 y0 x1 y1
    if {$y >= ($y0 + $y1) / 2} {
      incr slot
    }
  }
  return $slot
}

proc record_bank_sides {} {
  set ::bank_boxes [edge_bank_boxes]
  set ::bank_start [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[bank_column $x] ne {}} {
      dict set ::bank_start [$inst getName] [list $x $y]
    }
  }
  utl::info FLW 961 "Bank sides recorded for [dict size $::bank_start] cells under [llength $::bank_boxes] edge banks."
}

# Pins of the instance's nets in the same column, counted by slot
proc bank_pin_slots {inst column {fanout_limit 16}} {
  lassign [lindex $column 0] x0 y0 x1 y1
  set counts [lrepeat [expr {[llength $column] + 1}] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[[$other_inst getMaster] isBlock]} {
        set pin [$other getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        lassign [$other_inst getLocation] px py
      }
      if {$px < $x0 || $px >= $x1} {
        continue
      }
      set slot [bank_slot $column $py]
      lset counts $slot [expr {[lindex $counts $slot] + 1}]
    }
  }
  return $counts
}

# The cell across the next bank, at the same distance from it, when most
# of its pins in the column lie there
proc move_to_pin_side {inst column slot} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set counts [bank_pin_slots $inst $column]
  set here [lindex $counts $slot]
  if {$slot > 0 && [lindex $counts [expr {$slot - 1}]] > $here} {
    lassign [lindex $column [expr {$slot - 1}]] x0 y0 x1 y1
    $inst setLocation $x [expr {max($y0 - ($y - $y1) - $height, [$core yMin])}]
    return 1
  }
  if {$slot < [llength $column] && [lindex $counts [expr {$slot + 1}]] > $here} {
    lassign [lindex $column $slot] x0 y0 x1 y1
    $inst setLocation $x [expr {min($y1 + ($y0 - $y - $height), [$core yMax] - $height)}]
    return 1
  }
  return 0
}

# Gates and buffers that placement left across a bank from most of their
# pins. Flip-flops and clock cells stay by their clock leaves.
proc move_bank_crossers {{passes 3}} {
  set block [ord::get_db_block]
  set ::bank_boxes [edge_bank_boxes]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED" ||
          [$inst isDoNotTouch]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
          break
        }
      }
      if {$clocked} {
        continue
      }
      lassign [$inst getLocation] x y
      set column [bank_column $x]
      if {$column ne {}} {
        incr moved [move_to_pin_side $inst $column [bank_slot $column $y]]
      }
    }
    utl::info FLW 963 "Edge banks, pass $pass: $moved gates and buffers moved to their pins' side."
    incr total $moved
    if {$moved == 0} {
      break
    }
  }
  return $total
}

# Crossed cells back to their recorded place, and new cells to their
# pins' side; the caller legalizes
proc restore_bank_sides {} {
  set block [ord::get_db_block]
  set restored 0
  set mirrored 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [bank_column $x]
    if {$column eq {}} {
      continue
    }
    set slot [bank_slot $column $y]
    set name [$inst getName]
    if {[dict exists $::bank_start $name]} {
      lassign [dict get $::bank_start $name] start_x start_y
      if {[bank_column $start_x] eq $column && [bank_slot $column $start_y] != $slot} {
        $inst setLocation $start_x $start_y
        incr restored
      }
    } else {
      incr mirrored [move_to_pin_side $inst $column $slot]
    }
  }
  utl::info FLW 962 "Edge banks: $restored cells put back on their side, $mirrored new cells moved to their pins' side."
  return [expr {$restored + $mirrored}]
}
