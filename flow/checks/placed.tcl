# legal cells
check_placement -verbose
set ::dve_cells_legal 1

source $::env(DVE_FLOW)/checks/global_placed.tcl

# port registers by their pins
if {[info exists ::env(DVE_EDGE_MAX_DISTANCE)]} {
    source $::env(DVE_FLOW)/checks/edge_distance.tcl
}
