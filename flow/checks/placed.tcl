# legal cells
check_placement -verbose
set ::dve_cells_legal 1

source $::env(DVE_FLOW)/checks/global_placed.tcl
