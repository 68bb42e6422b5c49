# every supply pin on its net
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "supply: $open_pins supply pins are unconnected"
}

# grid connectivity, macros and taps included; standard cells count once
# they stand legally on their rows, after detailed placement
set placing -floorplanning
if {[info exists ::dve_cells_legal] && $::dve_cells_legal} {
    set placing {}
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        error "supply: no special net $net_name"
    }
    if {![check_power_grid -net $net_name {*}$placing]} {
        error "supply: $net_name grid has unconnected parts"
    }
}
puts "supply: every supply pin connected, VDD and VSS grids whole"

source $::env(DVE_FLOW)/checks/rail_vias.tcl
