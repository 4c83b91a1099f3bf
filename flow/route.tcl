# ----------------------------------------------------------------------
# route.tcl
# Routing capacity, legalization limit and spare flops released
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

# Legalization in this stage may move a cell up to 100 rows (378 um) by default,
# which is farther than an FFT bank is tall (157 um with its keep-outs).
# In route_30 the repairs filled band B beside fb3's pins, and the
# legalizer put adder cells of the estimator under fb3, where their nets
# ran round the bank (up to 0.56 pF) and setup missed by 26 ns once
# routed. The vertical limit here, 110 um (29 rows), keeps every cell
# on its side of a bank. The flow calls detailed_placement without
# arguments, so the command is wrapped.
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {240 110}
    }
    ::flow_detailed_placement {*}$args
  }
}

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
