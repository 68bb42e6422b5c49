# usage: openroad -exit -no_init -db LEVEL.odb scripts/floorplan_check.tcl
# Holds a placed lane or top, and its flow settings, to the floorplan and
# scan targets: utilization, macro keep-outs, pin sides, macro orientation,
# routing layers and scan chains. Every miss is printed; any miss fails.
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    error "floorplan_check: no database loaded (give -db)"
}
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {dve_lane dve}} {
    error "floorplan_check: unknown level $level"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set micron [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    puts "floorplan_check: MISS $text"
    incr ::misses
}

proc um {dbu} {
    return [expr {double($dbu) / $::micron}]
}

# flow settings from the level's config.mk
set settings [dict create]
set config [open $root/flow/$level/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    error "floorplan_check: MAX_ROUTING_LAYER is not set in flow/$level/config.mk"
}

# level targets
set halo 1.08
if {$level eq "dve_lane"} {
    set top_layer M5
    set supply_layer M5
    set sides {
        west {clk rst_n span_* fill_* miss_*}
        east {lpx_*}
        south {scan_en test_mode scan_in* scan_out*}
    }
    set middle_groups {}
} else {
    set top_layer M7
    set supply_layer M9

    # every chain's pins on the west, beside the spine flops at its ends
    set sides {
        east {px_* st_*}
        west {clk aclk rst_n aresetn rc_* m_axi_* scan_in* scan_out*}
        south {scan_en test_mode}
    }
    set middle_groups {
        west {clk aclk rst_n aresetn rc_* m_axi_*}
        east {px_*}
    }
}

# utilization
if {$level eq "dve_lane"} {
    set ::floorplan_check 1
    set ::lane_utilization_ok 0
    if {[catch {source $root/scripts/lane_utilization.tcl} result]} {
        miss "lane utilization: $result"
    } elseif {!$::lane_utilization_ok} {
        miss "lane utilization"
    }
} else {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    puts [format "floorplan_check: top utilization %.1f%%" [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]]
}

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
    miss "the database routes up to layer level [$block getMaxRoutingLayer], not $top_layer"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    miss "config.mk sets MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply_layer} {
                    miss "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                miss "pin [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}
# Routed nets' layers, read from a DEF of the block: the database's Tcl
# interface has no shape iterator for a wire (dbWire getShapes does not
# exist, and getShape on an arbitrary index aborts).
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    set def_file [file join [expr {[info exists ::env(TMPDIR)] && $::env(TMPDIR) ne "" ? $::env(TMPDIR) : "/tmp"}] floorplan_check_[pid].def]
    write_def $def_file
    set fh [open $def_file]
    set in_nets 0
    set net_name ""
    set seen_nets 0
    while {[gets $fh line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net_name $name
            incr seen_nets
        }
        foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                close $fh
                file delete $def_file
                error "floorplan_check: unknown layer $layer_name on net $net_name in the DEF"
            }
            if {[$layer getRoutingLevel] > $top_level} {
                miss "net $net_name routed on $layer_name"
            }
        }
    }
    close $fh
    file delete $def_file
    if {!$in_nets || !$seen_nets} {
        error "floorplan_check: no NETS section in the DEF of a routed block"
    }
}

# pin sides
set die [$block getDieArea]
set edge_positions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        miss "pin $name belongs to no side"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set side ""
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    }
    if {$side ne $wanted} {
        miss "pin $name on the [expr {$side eq {} ? {inside} : $side}], not the $wanted"
    }
    dict lappend edge_positions $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
dict for {side patterns} $middle_groups {
    set positions {}
    dict for {name position} $edge_positions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend positions $position
            }
        }
    }
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    set third [expr {[$die dy] / 3.0}]
    if {$low < [$die yMin] + $third || $high > [$die yMax] - $third} {
        miss [format "%s pins span %.1f to %.1f um, beyond the middle third of the edge" $side [um $low] [um $high]]
    }
}

# macros and their keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo_dbu [expr {round($halo * $micron)}]
proc in_keep_out {box keep} {
    expr {[$box xMin] < [$keep xMax] + $::halo_dbu && [$keep xMin] - $::halo_dbu < [$box xMax] &&
          [$box yMin] < [$keep yMax] + $::halo_dbu && [$keep yMin] - $::halo_dbu < [$box yMax]}
}

# no row enters a keep-out, so no legal cell can
foreach row [$block getRows] {
    foreach macro $macros {
        if {[in_keep_out [$row getBBox] [$macro getBBox]]} {
            miss "row [$row getName] inside the keep-out of [$macro getName]"
        }
    }
}

# Cells are judged once they stand on the site grid. Global placement
# leaves them off it and spreads some over the keep-outs, which detailed
# placement clears.
set rows [$block getRows]
lassign [[lindex $rows 0] getOrigin] row_x row_y
set site [[lindex $rows 0] getSite]
set off_grid 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getOrigin] x y
    if {($x - $row_x) % [$site getWidth] || ($y - $row_y) % [$site getHeight]} {
        incr off_grid
    }
}
if {$off_grid} {
    puts "floorplan_check: $off_grid cells off the site grid, so cells are not held to the keep-outs"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$off_grid || [$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        if {[in_keep_out $box [$macro getBBox]]} {
            miss "[$inst getName] ([$master getName]) inside the keep-out of [$macro getName]"
        }
    }
}

if {$level eq "dve_lane"} {
    # ten macros in one row; each pair faces its channel, pins inward
    if {[llength $macros] != 10} {
        miss "[llength $macros] macros, not 10"
    }
    set row_y [lsort -unique [lmap macro $macros {[[$macro getBBox] yMin]}]]
    if {[llength $row_y] != 1} {
        miss "macros are not in one row"
    }
    set by_x [lsort -integer -index 0 [lmap macro $macros {list [[$macro getBBox] xMin] $macro}]]
    foreach {west east} [lmap entry $by_x {lindex $entry 1}] {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            miss "pair [$west getName] [$east getOrient] is [$west getOrient] [$east getOrient], not MY R0"
            continue
        }
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel < 2 * $halo || $channel > 20.0} {
            miss [format "channel of %.2f um between %s and %s" $channel [$west getName] [$east getName]]
        }
    }
    set first_box [[lindex $macros 0] getBBox]
    if {[[$block getCoreArea] yMax] - [$first_box yMax] > 2 * $micron} {
        miss "macro row is not along the north edge of the lane"
    }
    set width [um [$die dx]]
    set height [um [$die dy]]
    puts [format "floorplan_check: lane %.2f x %.2f um (%.2f:1)" $width $height [expr {$width / $height}]]
    if {$width / $height < 1.6 || $width / $height > 2.5} {
        miss "lane aspect is not about 2:1"
    }
} else {
    # lanes stacked upright, unmirrored, with narrow channels
    set stack [lsort -integer -index 0 [lmap macro $macros {list [[$macro getBBox] yMin] $macro}]]
    set previous ""
    foreach entry $stack {
        set lane [lindex $entry 1]
        if {[$lane getOrient] ne "R0"} {
            miss "[$lane getName] is [$lane getOrient], not R0"
        }
        if {$previous ne ""} {
            set channel [um [expr {[[$lane getBBox] yMin] - [[$previous getBBox] yMax]}]]
            if {$channel > 12.0 || $channel < 0} {
                miss [format "channel of %.2f um between %s and %s" $channel [$previous getName] [$lane getName]]
            }
            if {[[$lane getBBox] xMin] != [[$previous getBBox] xMin]} {
                miss "[$lane getName] is not stacked above [$previous getName]"
            }
        }
        set previous $lane
    }
    set width [um [$die dx]]
    set height [um [$die dy]]
    puts [format "floorplan_check: block %.2f x %.2f um (1:%.2f)" $width $height [expr {$height / $width}]]
    if {$height / $width < 2.5 || $height / $width > 3.5} {
        miss "block is not about three times as tall as wide"
    }
}

# scan chains
# Walks each chain from scan_in through buffers and delay cells, lock-up latches (D to Q),
# flops (SI to QN) and lanes (their scan_in to scan_out) to the scan_out of
# the same index.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc follow {net} {
    set visited {}
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port [$bterm getName] $visited]
            }
        }
        set next ""
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                set next [[$inst findITerm QN] getNet]
                lappend visited $inst
                break
            }
            if {[$master isBlock] && [string match scan_in* $pin]} {
                set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
                lappend visited $inst
                break
            }
            if {[string match DLL* [$master getName]] && $pin eq "D"} {
                set next [[$inst findITerm Q] getNet]
                lappend visited $inst
                break
            }
            if {[regexp {^(BUF|INV|HB[0-9])} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set through [$output getNet]
                    }
                }
                if {[follow_quiet $through]} {
                    set next $through
                    break
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return [list open "" $visited]
        }
        set net $next
    }
}

# a buffer is on the chain when its output leads to an SI, a lane or scan_out
proc follow_quiet {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [loads $net] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* [$master getName]] && $pin eq "SI") || ([$master isBlock] && [string match scan_in* $pin])} {
            return 1
        }
        if {[regexp {^(BUF|INV|HB[0-9]|DLL)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [follow_quiet [$output getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chains 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        incr chains
    }
}
set on_chain [dict create]
set sync_first [expr {[dict exists $settings DVE_SYNC_FIRST] ? [dict get $settings DVE_SYNC_FIRST] : ""}]
for {set index 0} {$index < $chains} {incr index} {
    set head [$block findBTerm "scan_in\[$index\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        miss "no scan_in\[$index\]"
        continue
    }
    lassign [follow [$head getNet]] end port visited
    set flops [lsearch -all -inline -not -exact [lmap inst $visited {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}}] ""]
    foreach inst $visited {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            dict incr on_chain [$inst getName]
        }
    }
    if {$end ne "port" || $port ne "scan_out\[$index\]"} {
        miss "chain $index from scan_in\[$index\] ends [expr {$end eq {port} ? "at $port" : "open"}] after [llength $visited] cells"
    } elseif {![llength $visited]} {
        miss "chain $index is empty"
    }
    foreach inst $flops {
        dict incr on_chain [$inst getName]
    }
    if {[llength $flops] && $sync_first ne "" && [string match $sync_first [[lindex $flops end] getName]]} {
        miss "chain $index ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    set through [llength [lmap inst $visited {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
    puts "floorplan_check: chain $index, [llength $flops] flops[expr {$through ? ", through a lane" : ""}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|SDFL)} $master_name]} {
        miss "[$inst getName] is a $master_name, not a scan flop"
    }
    # a latch may stand on a chain only, as a lock-up latch
    if {[string match DLL* $master_name] && ![dict exists $on_chain [$inst getName]]} {
        miss "[$inst getName] is a $master_name off the chains"
    }
    if {[string match SDFH* $master_name]} {
        incr scan_flops
        set times [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
        if {$times != 1} {
            miss "[$inst getName] is on $times chains"
        }
    }
}
puts "floorplan_check: $scan_flops scan flops"

if {$misses} {
    puts "floorplan_check: FAIL, $misses misses"
    exit 1
}
puts "floorplan_check: PASS"
