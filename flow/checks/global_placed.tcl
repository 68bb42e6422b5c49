# legal macros: placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
    if {[llength $problems]} {
        puts "macro $name: [join $problems {, }]"
        incr illegal
    }
}
if {$illegal} {
    error "placed: $illegal illegal macros"
}
puts "placed: [llength $boxes] macros legal"

# supplies: buffers from repair join the rules set with the grid
global_connect
source $::env(DVE_FLOW)/checks/supply.tcl

# constraints
source $::env(DVE_FLOW)/checks/constraints.tcl
check_constraints $::env(DVE_SDC)
