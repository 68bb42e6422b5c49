# The tree builder hangs the clock gates on a tree of their own and balances
# it against the register tree with placement parasitics. Routed, the gates'
# trunk lost more than the registers' (240 um of wire for a 70 um span,
# round the congested middle of M4), and the gated registers came 72 ps
# (fast) after the free ones at global route and 48 ps after them in the
# extracted layout, against 4 ps before routing (run lane_s17). With
# global-route parasitics, each branch of the register tree of at most
# DVE_TREE_BALANCE_BRANCH registers gets buffers in series at its root
# until its mean early arrival lies DVE_TREE_BALANCE_TARGET ps ahead of the
# gated registers' mean, which is what global route reads too late. A
# branch that is already late, such as the fill-data inputs' (50 ps after
# the free mean), gets none, so the inputs' hold does not grow.

source $::env(DVE_FLOW)/clock_cells.tcl

proc balance_class {net} {
    global balance_cache
    set seen {}
    while 1 {
        if {[info exists balance_cache([$net getName])]} {
            set class $balance_cache([$net getName])
            break
        }
        lappend seen [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set class free
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set class gated
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set class free
            break
        }
        set net [$input getNet]
    }
    foreach name $seen {
        set balance_cache($name) $class
    }
    return $class
}

# mean early and late arrival of the gated and the free registers, in ps
proc balance_means {} {
    global balance_cache
    array unset balance_cache
    foreach class {gated free} {
        set sum($class,early) 0.0
        set sum($class,late) 0.0
        set count($class) 0
    }
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm [get_name [$pin port]]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "tree_balance: no arrival at [get_full_name $pin]"
        }
        set class [balance_class [$iterm getNet]]
        set sum($class,early) [expr {$sum($class,early) + $early}]
        set sum($class,late) [expr {$sum($class,late) + $late}]
        incr count($class)
    }
    if {!$count(gated) || !$count(free)} {
        return {}
    }
    set means {}
    foreach class {gated free} {
        dict set means $class early [expr {$sum($class,early) / $count($class)}]
        dict set means $class late [expr {$sum($class,late) / $count($class)}]
        dict set means $class count $count($class)
    }
    return $means
}

# registers and buffers under a register tree net
proc balance_loads {net} {
    set registers {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            # the tree builder's dummy loads drive nothing
            if {[[$inst findITerm Y] getNet] ne "NULL"} {
                lappend buffers $inst
            }
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend registers $iterm
        }
    }
    return [list $registers $buffers]
}

# register clock pins below a net, through buffers
proc balance_registers {net} {
    lassign [balance_loads $net] registers buffers
    foreach buffer $buffers {
        lappend registers {*}[balance_registers [[$buffer findITerm Y] getNet]]
    }
    return $registers
}

# nets of the register tree with at most limit registers below them
proc balance_branches {net limit} {
    set registers [balance_registers $net]
    if {[llength $registers] <= $limit} {
        return [list [list $net $registers]]
    }
    set branches {}
    lassign [balance_loads $net] direct buffers
    foreach buffer $buffers {
        lappend branches {*}[balance_branches [[$buffer findITerm Y] getNet] $limit]
    }
    return $branches
}

proc balance_mean {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $early]} {
            error "tree_balance: no arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $early}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc tree_balance {} {
    set block [ord::get_db_block]
    set target $::env(DVE_TREE_BALANCE_TARGET)
    set limit $::env(DVE_TREE_BALANCE_BRANCH)
    set cell $::env(DVE_TREE_BALANCE_CELL)
    # a BUFx12f ahead of a branch's root buffer adds about 9 ps at the fast
    # corner (109 of them moved 32 branches by 30.6 ps, lane_s17's global route)
    set step 9.0
    set grt_args [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) ? "-allow_congestion" : ""}]
    if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
        lappend grt_args -resistance_aware
    }

    set roots [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clkbuf_regs_0_}]
    if {[llength $roots] != 1} {
        error "tree_balance: expected one register tree root, found [llength $roots]"
    }
    set root_net [[[$block findInst [lindex $roots 0]] findITerm Y] getNet]

    set means [balance_means]
    if {$means eq ""} {
        puts "tree_balance: no gated or no free registers, nothing to balance"
        return
    }
    set goal [expr {[dict get $means gated early] - $target}]
    puts [format "tree_balance: gated %.1f ps, free %.1f ps early, goal for the free branches %.1f ps" \
        [dict get $means gated early] [dict get $means free early] $goal]

    # every branch measured before any buffer goes in: a timing query after
    # each insertion took 15 minutes a branch
    set plan {}
    set branches [balance_branches $root_net $limit]
    foreach branch $branches {
        lassign $branch net registers
        if {![llength $registers]} {
            continue
        }
        set mean [balance_mean $registers]
        set count [expr {min(6, max(0, round(($goal - $mean) / $step)))}]
        puts [format "tree_balance: %s, %d registers at %.1f ps, %d buffers" [$net getName] [llength $registers] $mean $count]
        if {$count} {
            lappend plan $net $count
        }
    }

    if {![llength $plan]} {
        puts "tree_balance: no branch ahead of its goal, nothing inserted"
        return
    }

    # The buffers are made in the database: insert_buffer took 15 minutes
    # each here, inside the incremental global route.
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "tree_balance: no master $cell"
    }
    global_route -start_incremental
    set index 0
    foreach {net count} $plan {
        set loads {}
        set driver_inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_inst [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        lassign [$driver_inst getLocation] x y
        set input $net
        for {set number 0} {$number < $count} {incr number} {
            incr index
            set buffer [clock_buffer $master clkbuf_balance_$index $input $x $y]
            set input [[$buffer findITerm Y] getNet]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
    }
    global_connect
    detailed_placement
    global_route -end_incremental {*}$grt_args
    estimate_parasitics -global_routing

    set means [balance_means]
    set added $index
    puts [format "tree_balance: %d buffers on %d branches; gated %.1f ps, free %.1f ps early (late %.1f, %.1f)" \
        $added [llength $branches] [dict get $means gated early] [dict get $means free early] \
        [dict get $means gated late] [dict get $means free late]]

    # port budgets count from the mean arrival, which has moved
    set ::clock_tree_built 1
    read_sdc $::env(DVE_SDC)
    estimate_parasitics -global_routing
}
