# The top is floorplanned against the lane's pins, so they stay where the
# first routed lane had them, and the pin placer has nothing left to do.
source $::env(DVE_FLOW)/dve_lane/pin_positions.tcl
clear_io_pin_constraints
