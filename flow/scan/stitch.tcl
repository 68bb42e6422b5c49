# Chains are stitched by location once the first global placement has put
# the flops near their logic, and before the pins are placed, so the scan
# pins follow the chain ends. Each clock gets its own chains
# (DVE_SCAN_CHAINS: clock, chain count, index of its first scan_in, and at
# the top the flops of one lane chain), so no chain crosses a clock domain.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round(10.0 * $micron)}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Flops behind one clock gate stay together, so that a shift from one flop to
# the next seldom crosses between branches of the tree and needs no hold
# buffer. Each group is walked in strips from south to north, alternating
# direction.
proc walk {band strip} {
    set keyed {}
    foreach flop $band {
        lassign $flop x y inst
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        set branch [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list $branch $row $along $inst]
    }
    set order {}
    foreach flop [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend order [lindex $flop 3]
    }
    return $order
}

# no chain may end on the first stage of a synchronizer
proc last_not_sync {order index} {
    if {![info exists ::env(DVE_SYNC_FIRST)]} {
        return $order
    }
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [string match $::env(DVE_SYNC_FIRST) [[lindex $order $tail] getName]]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "scan stitch: chain $index holds only synchronizer first stages"
    }
    return [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
}

# each SI from the previous QN; returns the last QN
proc link {previous order} {
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    return $previous
}

# a latch transparent while clk is low, on the clock branch of the spine flop beside it
proc lockup {block name data flop} {
    if {![regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt]} {
        error "scan stitch: no threshold flavour in [[$flop getMaster] getName]"
    }
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "scan stitch: no DLLx1_ASAP7_75t_$vt"
    }
    set latch [odb::dbInst_create $block $master $name]
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

# groups of clock, chains, first index and, where chains run through the lanes, a lane chain's flops
set groups {}
foreach token $::env(DVE_SCAN_CHAINS) {
    if {[string is integer -strict $token]} {
        lset groups end [linsert [lindex $groups end] end $token]
    } else {
        lappend groups [list $token]
    }
}

# bands run along the core's longer side: west to east in the lane, south to north at the top
set core [$block getCoreArea]
set axis [expr {[$core dx] >= [$core dy] ? 0 : 1}]
set centre [expr {$axis ? ([$core yMin] + [$core yMax]) / 2 : ([$core xMin] + [$core xMax]) / 2}]

# flops already on a chain, so that a clock tree gated from another clock cannot take them twice
set taken [dict create]
set stitched 0
foreach group $groups {
    if {[llength $group] ni {3 4}} {
        error "scan stitch: DVE_SCAN_CHAINS group '$group' is not clock, chains, first index and lane chain flops"
    }
    lassign $group clock chains first lane_flops
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $taken [$inst getName]]} {
            continue
        }
        dict set taken [$inst getName] 1
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }

    # The RTL wires a lane's chain straight from scan_in to the lane's pin
    # and back to scan_out. Such a chain gets spine flops before and after the lane.
    set chain_order {}
    set lane_chains 0
    for {set index $first} {$index < $first + $chains} {incr index} {
        set lane ""
        foreach iterm [[port_net $block "scan_in\[$index\]"] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                set lane $iterm
            }
        }
        if {$lane eq ""} {
            lappend chain_order [list $centre $index ""]
            continue
        }
        if {$lane_flops eq ""} {
            error "scan stitch: chain $index runs through [[$lane getInst] getName], and DVE_SCAN_CHAINS gives $clock no lane chain length"
        }
        lassign [$lane getAvgXY] found x y
        lappend chain_order [list [expr {$axis ? $y : $x}] $index $lane]
        incr lane_chains
    }
    if {$lane_flops eq ""} {
        set lane_flops 0
    }
    if {[llength $flops] < $chains + $lane_chains} {
        error "scan stitch: clock $clock has [llength $flops] scan flops for $chains chains"
    }

    # Bands of equal length, lane chains included, taken in the order of
    # the chains' places, so a lane chain's band lies near its lane.
    set flops [lsort -integer -index $axis $flops]
    set chain_order [lsort -integer -index 0 [lsort -integer -index 1 $chain_order]]
    set per_chain [expr {double([llength $flops] + $lane_chains * $lane_flops) / $chains}]
    set start 0
    for {set k 0} {$k < $chains} {incr k} {
        lassign [lindex $chain_order $k] - index lane
        set length [expr {round(($k + 1) * $per_chain) - round($k * $per_chain)}]
        if {$lane ne ""} {
            incr length -$lane_flops
            if {$length < 2} {
                error "scan stitch: chain $index has no spine flops left to put before and after its lane"
            }
        }
        set band [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set previous [port_net $block "scan_in\[$index\]"]

        if {$lane eq ""} {
            set order [last_not_sync [walk $band $strip] $index]
            set previous [link $previous $order]
            puts "scan stitch: chain $index on $clock, [llength $order] flops"
        } else {
            # Lock-up latches at the lane's chain pins. At SS the lane's flops
            # are clocked 280 to 560 ps after the spine's, and its scan_out
            # changes about 680 ps after the spine's edge. A latch on the
            # spine's tree that is transparent while clk is low closes at the
            # spine's edge and passes the bit half a period later, so hold
            # both ways rests neither on the skew between the trees nor on
            # delay cells. The exit latch feeds a spine flop, never a port,
            # whose shift budget leaves it no half period.
            set name [[$lane getInst] getName]
            set pin [[$lane getMTerm] getName]
            set lane_out [[$lane getInst] findITerm [string map {scan_in scan_out} $pin]]
            if {[$lane_out getNet] ne [port_net $block "scan_out\[$index\]"]} {
                error "scan stitch: $name/[[$lane_out getMTerm] getName] does not drive scan_out\[$index\]"
            }
            set half [expr {($length + 1) / 2}]
            set entry [walk [lrange $band 0 [expr {$half - 1}]] $strip]
            set exit [last_not_sync [walk [lrange $band $half end] $strip] $index]

            $lane disconnect
            set previous [link $previous $entry]
            $lane connect [lockup $block scan_lockup_entry_$index $previous [lindex $entry end]]

            # The lane's scan_out leaves the port's net, which keeps its
            # name: a netlist writer would otherwise tie the lane to the port bit.
            $lane_out disconnect
            set lane_net [odb::dbNet_create $block scan_lane_exit_$index]
            $lane_out connect $lane_net
            set previous [lockup $block scan_lockup_exit_$index $lane_net [lindex $exit 0]]
            set previous [link $previous $exit]
            set order [concat $entry $exit]
            puts "scan stitch: chain $index on $clock, [llength $entry] flops, $name/$pin, [llength $exit] flops"
        }

        # tail to scan_out
        set out [$block findBTerm "scan_out\[$index\]"]
        if {$out eq "NULL"} {
            error "scan stitch: no port scan_out\[$index\]"
        }
        set tie_net [$out getNet]
        $out disconnect
        $out connect $previous

        # the RTL ties scan_out low; that tie goes once nothing else reads it
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$tie_net getITerms]] == 0} {
                odb::dbNet_destroy $tie_net
            }
        }
        incr stitched [llength $order]
    }
}

# every scan flop on some chain
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $taken [$inst getName]]} {
        puts "scan stitch: [$inst getName] is on no chain"
        incr loose
    }
}
if {$loose} {
    error "scan stitch: $loose scan flops are on no chain"
}
puts "scan stitch: $stitched flops on chains"
