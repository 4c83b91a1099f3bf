# ----------------------------------------------------------------------
# routed_settings.tcl
# Routing settings for repairs on a routed database
# ----------------------------------------------------------------------

# The repairs and ECOs after detailed routing take the router's settings
# and the legalization limit of the global-route stage (flow/route.tcl),
# but not its pass that moves cells across the edge banks. Run on a routed
# database, that pass moved 19 routed cells across fb0, fb2 and fb3, and
# the nets that then crossed a bank were routed again over the SRAM on
# Metal4, where the detailed route stayed at about 800 shorts with the
# macro and its supply pins (route_37).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Legalization within 110 um vertically, less than a bank's height
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {240 110}
    }
    ::flow_detailed_placement {*}$args
  }
}

# Sides recorded for restore_bank_sides after the tool's own legalization
source [file join [file dirname [file normalize [info script]]] bank_sides.tcl]
record_bank_sides

# Spare flops may be sized by the repairs, so they are legalized too
set released_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    incr released_flops
  }
}
utl::info FLW 911 "Spare flops released to legalization: $released_flops."
