# ----------------------------------------------------------------------
# cell_counts.tcl
# Cell counts by kind in one database
# ----------------------------------------------------------------------

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    return filler
  }
  if {[string match spare_clock_* $name]} {
    return spare_clock
  }
  if {[string match spare_* $name]} {
    return [expr {[regexp {_tie} $name] ? "spare_tie" : ([string match sg13g2_antennanp $master] ? "spare_diode" : "spare")}]
  }
  if {$master eq "sg13g2_antennanp"} {
    return diode
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
    return tie
  }
  if {[string match *lgcp* $master]} {
    return clock_gate
  }
  if {[regexp {^sg13g2_s?dfr|^sg13g2_dll} $master]} {
    return flop
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_tree
      }
    }
    if {[string match sg13g2_inv* $master]} {
      return logic
    }
    return buffer
  }
  return logic
}

set kinds {sram flop clock_gate logic buffer tie clock_tree diode spare spare_tie spare_diode spare_clock filler}
read_db $::env(CELL_COUNT_DB)
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [cell_kind $inst]
}

set total 0
foreach kind $kinds {
  incr total [dict get $counts $kind]
  puts [format "cells %-12s %8d" $kind [dict get $counts $kind]]
}
puts [format "cells %-12s %8d" total $total]
puts [format "cells %-12s %8d" placed [expr {$total - [dict get $counts filler]}]]
