# ----------------------------------------------------------------------
# place.tcl
# Register moves, spares and scan chains after global placement
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/sram_registers.tcl
source $flow_dir/local_registers.tcl
source $flow_dir/link_registers.tcl
source $flow_dir/spares.tcl
source $flow_dir/scan_chains.tcl

# Cells made here by odb get no supply connection of their own, and
# global_connect skips cells marked dont_touch, so the spare gates and
# ties are released for it and held again after (route_03 left 12,960 of
# their supply pins on no net).
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
