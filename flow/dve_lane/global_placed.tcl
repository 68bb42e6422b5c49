# port cells free again for repair and legalization
source $::env(DVE_FLOW)/dve_lane/edge_registers.tcl
edge_release
if {[info exists ::env(DVE_WINDOW_DENSITY)]} {
    window_release
}

source $::env(DVE_FLOW)/checks/global_placed.tcl
