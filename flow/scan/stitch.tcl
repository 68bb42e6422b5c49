# Chains are stitched by location once the first global placement has put
# the flops near their logic, and before the pins are placed, so the scan
# pins follow the chain ends. Each clock gets its own chains
# (DVE_SCAN_CHAINS: clock, chain count, index of its first scan_in), so no
# chain crosses a clock domain.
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

# flops already on a chain, so that a clock tree gated from another clock cannot take them twice
set taken [dict create]
set stitched 0
foreach {clock chains first} $::env(DVE_SCAN_CHAINS) {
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
    if {[llength $flops] < $chains} {
        error "scan stitch: clock $clock has [llength $flops] scan flops for $chains chains"
    }

    # bands of equal count from west to east, one chain a band
    set flops [lsort -integer -index 0 $flops]
    set per_chain [expr {double([llength $flops]) / $chains}]
    for {set k 0} {$k < $chains} {incr k} {
        set band [lrange $flops [expr {round($k * $per_chain)}] [expr {round(($k + 1) * $per_chain) - 1}]]

        # Flops behind one clock gate stay together, so that a shift from
        # one flop to the next seldom crosses between branches of the tree
        # and needs no hold buffer. Each group is walked in strips from south
        # to north, alternating direction.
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

        # no chain may end on the first stage of a synchronizer
        if {[info exists ::env(DVE_SYNC_FIRST)]} {
            set last [expr {[llength $order] - 1}]
            set tail $last
            while {$tail >= 0 && [string match $::env(DVE_SYNC_FIRST) [[lindex $order $tail] getName]]} {
                incr tail -1
            }
            if {$tail < 0} {
                error "scan stitch: chain [expr {$first + $k}] holds only synchronizer first stages"
            }
            set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        }

        # head from scan_in, each SI from the previous QN, tail to scan_out
        set index [expr {$first + $k}]
        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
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
        puts "scan stitch: chain $index on $clock, [llength $order] flops"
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
