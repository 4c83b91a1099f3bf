# ----------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ----------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Metal2 carries most pin access, so it is derated hardest. The
# horizontal layers give one track more per cell than before the tail
# store, whose area left band C's east side one horizontal track short
# (9 cells of overflow at x = 2,040 um).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
