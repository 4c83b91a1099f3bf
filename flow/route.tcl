# ----------------------------------------------------------------------
# route.tcl
# Global routing capacity by layer
# ----------------------------------------------------------------------

# The floorplan stores the derating of flow/fastroute.tcl, which the placer
# uses for its congestion estimate. The router gets more of Metal3 and
# Metal5, because at those values route_02 ended with 125 units of
# horizontal overflow spread over band B.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
