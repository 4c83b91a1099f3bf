# ----------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ----------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Metal2 carries most pin access, so it is derated hardest. These values
# set the placer's congestion estimate only (flow/route.tcl sets the
# router's); Metal3 and Metal5 are derated a little less since the tail
# store, so that the estimate does not spread band C's east side.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
