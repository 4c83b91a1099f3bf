# ----------------------------------------------------------------------
# route.tcl
# Routing capacity, legalization limits and spare flops released
# ----------------------------------------------------------------------

# The floorplan stores the derating of flow/fastroute.tcl, which the placer
# uses for its congestion estimate. The router gets more of Metal3 and
# Metal5, because at those values route_02 ended with 125 units of
# horizontal overflow spread over band B. With the tail store, one cell at
# x = 2,040 um in band C stayed one horizontal track short at 0.25 and
# 0.10 (GRT-0116), and again after the repair at 0.20 and 0.05
# (GRT-0232), so the router gets a little more of both.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# The flow's own legalization may move a cell up to 100 rows (378 um),
# farther than an FFT bank is tall (flow/bank_sides.tcl). Its calls are
# limited to 110 um (29 rows) vertically, so a cell stays on its side of
# a bank; the flow calls detailed_placement without arguments, so the
# command is wrapped. The repairs legalize inside the tool as well, which
# no limit reaches, so the side of every cell is recorded here and
# restored after them (flow/grt_repair.tcl).
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {240 110}
    }
    ::flow_detailed_placement {*}$args
  }
}
source [file join [file dirname [file normalize [info script]]] bank_sides.tcl]
if {[move_bank_crossers] > 0} {
  detailed_placement
}
record_bank_sides

# Spare cells are fixed in place from the tree on. A spare flop sits in a
# scan chain, so the repairs here may size it up, and fixed it then stood
# over its cluster's mux and the stage's placement check stopped
# (DPL-0033). Held as dont_touch instead, it stopped the hold repair of its
# scan input (RSZ-3009). The flops are therefore released to legalization
# from here on, and the gates stay fixed.
set released_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    incr released_flops
  }
}
utl::info FLW 946 "Spare flops released to legalization: $released_flops."
