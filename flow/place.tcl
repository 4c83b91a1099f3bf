# ----------------------------------------------------------------------
# place.tcl
# Spare clusters and scan chains after global placement
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/spares.tcl
source $flow_dir/scan_chains.tcl

# Cells made here by odb get no supply connection of their own
global_connect
