# port cells free again for repair and legalization
source $::env(DVE_FLOW)/dve_lane/edge_registers.tcl
edge_release

# The fill bus's cells join them only now. Held by their pins during global
# placement, they drew the reorder window and its bank-write multiplexers
# into the corner west of the macro row, 113 um from bank 1's write pins
# (run lane_s14), and a region for the window broke the global placer
# (negative utilization, run lane_s15 first tries). Set down afterwards,
# the long wires fall on the registers' own full-cycle paths into the window.
edge_strips 1

source $::env(DVE_FLOW)/checks/global_placed.tcl
