# ----------------------------------------------------------------------
# guides.tcl
# Global-route guides of the nets that still exist
# ----------------------------------------------------------------------

# The flow writes its guides before the global-route hook removes its
# rebuffer strings, and read_guides stops on the first net that is gone
# (GRT-0234). A repair after routing reads a copy without those nets.
# The names of the nets that keep a guide are left in guided_nets.
proc live_guides {source target} {
  global guided_nets
  set guided_nets [dict create]
  set block   [ord::get_db_block]
  set in      [open $source r]
  set out     [open $target w]
  set inside  0
  set keep    1
  set dropped 0
  while {[gets $in line] >= 0} {
    if {!$inside && $line ne "("} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
      if {$keep} {
        dict set guided_nets $line 1
      } else {
        incr dropped
      }
    } elseif {$line eq "("} {
      set inside 1
    } elseif {$line eq ")"} {
      set inside 0
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  utl::info FLW 982 "Guides of $dropped removed nets left out of [file tail $target]."
  return $dropped
}
