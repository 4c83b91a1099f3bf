# ----------------------------------------------------------------------
# guides.tcl
# Global-route guides of the nets that still exist
# ----------------------------------------------------------------------

# A guide file and the database it is read into come from different
# steps (A1 reads A0's guides into A0's final database), and read_guides
# stops on the first net that is gone (GRT-0234). A repair after routing
# reads a copy without such nets.
proc live_guides {source target} {
  set block   [ord::get_db_block]
  set in      [open $source r]
  set out     [open $target w]
  set inside  0
  set keep    1
  set dropped 0
  while {[gets $in line] >= 0} {
    if {!$inside && $line ne "("} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
      if {!$keep} {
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
