# The registers at the lane's ports, with the port buffers and gates between
# them and their pins, are set down beside their pins before global
# placement. Spread over the lane at a density of 0.47 the fill-data
# registers moved away from their pins, and the input nets missed setup by
# 92.9 ps with 0.58 ns edges (run lane_s11e), while the top gives these paths
# only 30% of the period. Regions are no help here: the global placer gave
# strips along the core's edge a negative density and left their cells
# where they started (run lane_s12). The flow buffers the ports after
# removing synthesis buffers, so the cells are set down right after that.

proc edge_cells {bterm depths} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set cells {}
    set nets [list $net]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < $depths && [llength $nets]} {incr depth} {
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set net [lindex $nets $index]
            foreach iterm [$net getITerms] {
                if {$input == [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    if {!$input || [[$iterm getMTerm] getName] eq "D"} {
                        dict set cells [$inst getName] $inst
                    }
                    continue
                }
                dict set cells [$inst getName] $inst
                # A buffer that timing-driven global placement put in the chain
                # does not count as a step, or the register behind it is missed.
                set transparent [expr {[string match place* [lindex [split [$inst getName] /] end]] && [regexp {^BUF} [$master getName]]}]
                foreach other [$inst getITerms] {
                    if {$input == [$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        if {$transparent} {
                            lappend nets [$other getNet]
                        } else {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $cells]
}

proc edge_match {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc edge_strips {late} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set skip $::env(DVE_EDGE_SKIP)
    set row [expr {round(0.27 * $micron)}]
    set rows [expr {[$core dy] / $row}]
    set limit [expr {round($::env(DVE_EDGE_DEPTH) * $micron)}]

    # chains of cells from each pin inward, by pin height
    set chains {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [edge_match $name $skip]} {
            continue
        }
        if {$late != [edge_match $name $::env(DVE_EDGE_LATE)]} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } else {
            continue
        }
        lappend chains [list $side [expr {([$box yMin] + [$box yMax]) / 2}] [edge_cells $bterm 3]]
    }

    # The cells are set down in the rows nearest their pin, from the edge
    # inward, and held there while the global placer places the rest around
    # them; global_placed.tcl frees them for repair and legalization. Each
    # takes its width over DVE_EDGE_FILL, so that repair and hold cells find
    # room beside them: packed solid 6 um deep, the edges overflowed on M2 at
    # global route (run lane_s12).
    set placed [dict create]
    set next [dict create]
    set counts [dict create west 0 east 0]

    # rows already taken by the cells set down before global placement
    if {$late} {
        foreach inst [$block getInsts] {
            if {[odb::dbBoolProperty_find $inst dve_edge] eq "NULL"} {
                continue
            }
            set box [$inst getBBox]
            set index [expr {([$box yMin] - [$core yMin]) / $row}]
            if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
                set side west
                set reach [expr {[$box xMin] - [$core xMin] + round([$box getDX] / $::env(DVE_EDGE_FILL))}]
            } else {
                set side east
                set reach [expr {[$core xMax] - [$box xMax] + round([$box getDX] / $::env(DVE_EDGE_FILL))}]
            }
            set used [expr {[dict exists $next $side,$index] ? [dict get $next $side,$index] : 0}]
            dict set next $side,$index [expr {max($used, $reach)}]
        }
    }
    # Short chains come first: a register behind an enable is reached from its
    # own pin and from the enable's, and belongs beside its own.
    set chains [lsort -integer -index 1 $chains]
    foreach chain [lsort -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $chains] {
        lassign $chain side pin_y cells
        set target [expr {min($rows - 1, max(0, ($pin_y - [$core yMin]) / $row))}]
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $placed $name]} {
                continue
            }
            set width [expr {round([[$inst getMaster] getWidth] / $::env(DVE_EDGE_FILL))}]
            for {set step 0} {$step < $rows} {incr step} {
                set index [expr {$target + (($step % 2) ? ($step + 1) / 2 : -$step / 2)}]
                if {$index < 0 || $index >= $rows} {
                    continue
                }
                set used [expr {[dict exists $next $side,$index] ? [dict get $next $side,$index] : 0}]
                if {$used + $width <= $limit} {
                    break
                }
            }
            dict set next $side,$index [expr {$used + $width}]
            set y [expr {[$core yMin] + $index * $row}]
            if {$side eq "west"} {
                set x [expr {[$core xMin] + $used}]
            } else {
                set x [expr {[$core xMax] - $used - [[$inst getMaster] getWidth]}]
            }
            $inst setLocation $x $y
            if {$late} {
                $inst setPlacementStatus PLACED
            } else {
                $inst setPlacementStatus FIRM
                odb::dbBoolProperty_create $inst dve_edge 1
            }
            dict set placed $name $side
            dict incr counts $side
        }
    }
    dict for {side count} $counts {
        puts "edge registers: $count cells [expr {$late ? {set down after global placement} : {held}}] along the $side edge"
    }
}

proc edge_release {} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbBoolProperty_find $inst dve_edge] ne "NULL"} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "edge registers: $released cells released"
}

if {[info procs ::dve_buffer_ports] eq ""} {
    rename ::buffer_ports ::dve_buffer_ports
    proc ::buffer_ports {args} {
        uplevel 1 [list ::dve_buffer_ports {*}$args]
        edge_strips 0
    }
}
