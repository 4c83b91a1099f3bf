# ----------------------------------------------------------------------
# keep_registers.tcl
# Registers kept for revision A1 through dead-logic removal
# ----------------------------------------------------------------------

# The pivot strobe has no load in A0, and the floorplan's dead-logic
# removal took it out (route_05), so A1 had to rebuild it from a spare
# flop. It is held as dont_touch before that removal.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ldl.pivot_valid*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 1} {
  utl::error FLW 945 "Kept registers: $kept pivot strobe registers found, 1 expected."
}
