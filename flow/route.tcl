# ----------------------------------------------------------------------
# route.tcl
# Global routing capacity by layer and spare flops held
# ----------------------------------------------------------------------

# The floorplan stores the derating of flow/fastroute.tcl, which the placer
# uses for its congestion estimate. The router gets more of Metal3 and
# Metal5, because at those values route_02 ended with 125 units of
# horizontal overflow spread over band B.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# Spare cells are fixed in place from the tree on, so a repair that sizes a
# spare flop up leaves it over its neighbour, and the stage's placement
# check stops (a spare flop sized to sdfrbpq_2 over its cluster's mux).
# The flops are held as they are from here on, and their nets can still be
# buffered. The tree builder needs them free, so this waits until now.
set held_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr held_flops
  }
}
utl::info FLW 946 "Spare flops held: $held_flops."
