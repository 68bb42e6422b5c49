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

# A tie cell that holds only a macro pin goes beside that pin. The pins
# face a channel that the global placer keeps clear, and it pushed the
# lead FIFO's 43 ties 47 um west to the lane's edge, so that their nets
# crossed the west macro and shorted on its supply bars (run lane_s17_eco).
set block [ord::get_db_block]
set tied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set pin [lindex $loads 0]
        set box [[$pin getInst] getBBox]
        set gap [expr {round(($::env(DVE_MACRO_HALO) + 0.108) * [$block getDbUnitsPerMicron])}]
        lassign [$pin getAvgXY] found pin_x pin_y
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - [$master getWidth] - $gap}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        $inst setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
        incr tied
    }
}
puts "global_placed: $tied tie cells beside their macro pins"

source $::env(DVE_FLOW)/checks/global_placed.tcl
