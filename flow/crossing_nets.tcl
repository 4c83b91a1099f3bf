# ----------------------------------------------------------------------
# crossing_nets.tcl
# Nets across an edge bank held in repairs
# ----------------------------------------------------------------------

# Cells on the nets that cross an edge bank are held during a repair, so
# that those nets keep their route. Routed again, such a net has only
# Metal5 over the bank or the bank's inner end, and the incremental route
# sent some of them far round (up to 0.3 pF more wire).
proc hold_bank_crossing_nets {} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 64} {
      continue
    }
    set slots {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set column [bank_column $x]
      if {$column ne {}} {
        lappend slots [list $column [bank_slot $column $y]]
      }
    }
    set crossing 0
    foreach a $slots {
      foreach b $slots {
        if {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] != [lindex $b 1]} {
          set crossing 1
        }
      }
    }
    if {!$crossing} {
      continue
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  utl::info FLW 925 "Cells held on nets across an edge bank: [llength $held]."
  return $held
}
