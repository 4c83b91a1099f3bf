# ----------------------------------------------------------------------
# spares_fixed.tcl
# Spare cells fixed in place before the clock tree
# ----------------------------------------------------------------------

# Spare cells keep their legal places from here on. The legalization
# after each later repair carried a cluster's gates 57 um away from its
# flop in route_05, past the 60 um reach.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
