# The registers at the lane's ports, with the port buffers and gates between
# them and their pins, are held in a strip along their edge. Spread over the lane at
# a density of 0.47 the fill-data registers moved away from their pins, and
# the input nets missed setup by 92.9 ps with 0.58 ns edges (run lane_s11e),
# while the top gives these paths only 30% of the period. The flow buffers
# the ports after removing synthesis buffers, so the strips are drawn right
# after that step.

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
        foreach net $nets {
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
                foreach other [$inst getITerms] {
                    if {$input == [$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $cells]
}

proc edge_strips {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set skip $::env(DVE_EDGE_SKIP)

    # cells by edge
    set sides [dict create west {} east {}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [lsearch -glob $skip $name] >= 0} {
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
        foreach inst [edge_cells $bterm 3] {
            dict set sides $side [$inst getName] $inst
        }
    }

    # one strip for each edge, as wide as its cells need at the strip's density
    set height [expr {double([$core dy]) / $micron}]
    set site 0.054
    dict for {side cells} $sides {
        if {![dict size $cells]} {
            continue
        }
        set area 0.0
        set registers 0
        dict for {name inst} $cells {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr registers
            }
        }
        set width [expr {ceil($area / $::env(DVE_EDGE_DENSITY) / $height / $site) * $site}]
        set width [expr {max($width, 2.16)}]
        if {$side eq "west"} {
            set x0 [$core xMin]
            set x1 [expr {$x0 + round($width * $micron)}]
        } else {
            set x1 [$core xMax]
            set x0 [expr {$x1 - round($width * $micron)}]
        }
        set region [odb::dbRegion_create $block edge_$side]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
        set group [odb::dbGroup_create $region edge_$side]
        dict for {name inst} $cells {
            $group addInst $inst
        }
        puts [format "edge registers: %s strip %.2f um wide, %d registers and %d buffers, %.0f um2" \
            $side $width $registers [expr {[dict size $cells] - $registers}] $area]
    }
}

if {[info procs ::dve_buffer_ports] eq ""} {
    rename ::buffer_ports ::dve_buffer_ports
    proc ::buffer_ports {args} {
        uplevel 1 [list ::dve_buffer_ports {*}$args]
        edge_strips
    }
}
