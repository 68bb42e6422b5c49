# macro clock pins onto the nearest leaf of their own net's register tree

# the net up to levels tree buffers above net (all of them when levels is
# -1); a clock gate or the clock pin ends the chain
proc tree_net_up {net {levels -1}} {
    for {set level 0} {$levels < 0 || $level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# the mean location of pins, in database units; who names the caller in an error
proc pins_middle {iterms who} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "$who: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The input registers of the ports that match patterns, by instance name:
# the first flops behind each port, through buffers and delay cells and at
# most two other cells (an enable's mux). who names the caller in an error.
proc port_input_registers {patterns who} {
    set block [ord::get_db_block]
    set inputs [dict create]
    set work {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend work [list [$bterm getNet] 0]
                break
            }
        }
    }
    if {![llength $work]} {
        error "$who: no input port matches $patterns"
    }
    set seen [dict create]
    while {[llength $work]} {
        lassign [lindex $work 0] net logic
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set inputs [$load getName] 1
                }
                continue
            }
            if {[[$load getMaster] isBlock] || [string match ICG* $master] || [dict exists $seen [$load getName]]} {
                continue
            }
            set through [expr {[regexp {^(BUF|HB[0-9])} $master] ? $logic : $logic + 1}]
            if {$through > 2} {
                continue
            }
            dict set seen [$load getName] 1
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend work [list [$out getNet] $through]
                }
            }
        }
    }
    if {![dict size $inputs]} {
        error "$who: no register behind $patterns"
    }
    return $inputs
}

# the tree's leaf buffers of which at least half the registers are in
# inputs (a dict by instance name), as {leaf count total}
proc port_leaves {inputs} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set total 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {![string match SDFH* [[$load getMaster] getName]]} {
                continue
            }
            incr total
            if {[dict exists $inputs [$load getName]]} {
                incr count
            }
        }
        if {$total && 2 * $count >= $total} {
            lappend leaves [list $inst $count $total]
        }
    }
    return $leaves
}

set block [ord::get_db_block]
set ::dve_macro_buffers 0
foreach entry $::dve_macro_clocks {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set leaf_net [[$inst findITerm Y] getNet]
        set registers [lmap load [$leaf_net getITerms] {
            expr {[string match SDFH* [[[$load getInst] getMaster] getName]] ? 1 : [continue]}
        }]
        if {![llength $registers] || [[tree_net_up $leaf_net] getName] ne $net_name} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "post_cts: no register leaf of $net_name for $inst_name"
    }
    lassign $best distance leaf

    # The write pins need 50 ps of hold, and the leaf's own net clocks the
    # macro after the registers that launch them, so the macro takes the
    # leaf's input net, one level earlier (with DVE_MACRO_BUFFER, through a
    # buffer of its own, which brings it back to the leaves' level). DVE_MACRO_TAP takes a macro whose
    # reads are short of time further up the tree.
    set levels 1
    if {[info exists ::env(DVE_MACRO_TAP)]} {
        foreach {pattern count} $::env(DVE_MACRO_TAP) {
            if {[string match $pattern $inst_name]} {
                set levels $count
                break
            }
        }
    }
    set leaf_net [tree_net_up [[$leaf findITerm Y] getNet] $levels]
    if {[env_var_exists_and_non_empty DVE_MACRO_BUFFER]} {
        # A buffer of its own beside the clock pin, at a leaf's level, so
        # that the pin sees a short net. Hung straight on the tap net, 50 to
        # 60 um away, two banks shared one net and took 290 ps edges, and
        # the banks were clocked 40 ps after the registers (run lane_s19a).
        set master [[ord::get_db] findMaster $::env(DVE_MACRO_BUFFER)]
        set macro [$block findInst $inst_name]
        set box [$macro getBBox]
        set buffer [odb::dbInst_create $block $master clkbuf_macro_[incr ::dve_macro_buffers]]
        set buffer_net [odb::dbNet_create $block clknet_macro_$::dve_macro_buffers]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $buffer_net
        $iterm connect $buffer_net
        set gap [expr {round(($::env(DVE_MACRO_HALO) + 0.108) * [$block getDbUnitsPerMicron])}]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $gap - [$master getWidth]}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s/%s on %s through %s, %.1f um away" $inst_name $pin [$leaf_net getName] [$buffer getName] [expr {$distance / 1000.0}]]
    } else {
        $iterm connect $leaf_net
        puts [format "post_cts: %s/%s on %s, %.1f um away" $inst_name $pin [$leaf_net getName] [expr {$distance / 1000.0}]]
    }
}

# The tree builder places its root buffers at the middle of their sinks, so
# the clock port drove about 55 fF of wire with a 369 ps edge and 157 ps of
# delay at the slow corner (run lane_s12). A strong buffer beside each clock
# pin now drives that wire.
if {[info exists ::env(DVE_CLOCK_PIN_BUFFER)]} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DVE_CLOCK_PIN_BUFFER)]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set name [$bterm getName]
        set tree_net [odb::dbNet_create $block ${name}_pin]
        $tree_net setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tree_net
        }
        set buffer [odb::dbInst_create $block $master clkbuf_pin_$name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tree_net
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "post_cts: $name drives [$master getName] clkbuf_pin_$name beside its pin"

        # That wire still ran about 130 um from the lane's west edge to the
        # root buffer, with 80 ps of wire delay and a 265 ps edge at the
        # root at FF (run lane_s20) and 340.6 ps at SS against the 320 ps
        # limit (lane_s17_eco). Repeaters of the same cell cut it into
        # pieces of at most DVE_CLOCK_TRUNK_STEP um, set on the line from
        # the pin's buffer to the middle of the net's loads.
        if {[env_var_exists_and_non_empty DVE_CLOCK_TRUNK_STEP]} {
            lassign [pins_middle [$tree_net getITerms] post_cts] load_x load_y
            set step [expr {$::env(DVE_CLOCK_TRUNK_STEP) * [$block getDbUnitsPerMicron]}]
            set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
            set pieces [expr {int(ceil($length / $step))}]
            set driven $tree_net
            for {set i 1} {$i < $pieces} {incr i} {
                set repeater [odb::dbInst_create $block $master clkbuf_trunk${i}_$name]
                set next_net [odb::dbNet_create $block ${name}_trunk$i]
                $next_net setSigType CLOCK
                foreach iterm [$driven getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    $iterm disconnect
                    $iterm connect $next_net
                }
                [$repeater findITerm A] connect $driven
                [$repeater findITerm Y] connect $next_net
                set rx [expr {round($x + ($load_x - $x) * $i / $pieces)}]
                set ry [expr {round($y + ($load_y - $y) * $i / $pieces)}]
                foreach other [$block getInsts] {
                    set obox [$other getBBox]
                    if {[[$other getMaster] isBlock]
                        && $rx >= [$obox xMin] && $rx <= [$obox xMax]
                        && $ry >= [$obox yMin] && $ry <= [$obox yMax]} {
                        error "post_cts: trunk repeater $i of $name would stand on [$other getName]"
                    }
                }
                $repeater setLocation $rx $ry
                $repeater setPlacementStatus PLACED
                set driven $next_net
            }
            puts [format "post_cts: %s trunk of %.1f um to its loads' middle in %d pieces" $name [expr {$length / [$block getDbUnitsPerMicron]}] $pieces]
        }
    }
    global_connect
    detailed_placement
}

# input registers' leaves higher in the tree
if {[env_var_exists_and_non_empty DVE_PORT_TAP]} {
    source $::env(DVE_FLOW)/port_tap.tcl
    port_tap
}

# Port budgets count from the mean clock arrival of the built tree, so the
# SDC is read again before any repair. SDC_FILE is gone by this stage.
set ::clock_tree_built 1
read_sdc $::env(DVE_SDC)
estimate_parasitics -placement

# A tree step of its own file, run where its variable is set; the mean
# arrival that the port budgets count from moves with it, so the SDC is
# read again after it.
proc post_cts_step {variable name} {
    if {![env_var_exists_and_non_empty $variable]} {
        return
    }
    source $::env(DVE_FLOW)/$name.tcl
    $name
    read_sdc $::env(DVE_SDC)
    estimate_parasitics -placement
}

# the input registers' leaves under lighter nets
post_cts_step DVE_PORT_CLONE port_clone
# input registers on a clock branch of their own, ahead of the mean
post_cts_step DVE_PORT_TREE port_tree
# gated branches that launch into SRAM write pins clocked later
post_cts_step DVE_BRANCH_DELAY branch_delay

# slow clock edges
if {[env_var_exists_and_non_empty DVE_SPLIT_SLEW]} {
    source $::env(DVE_FLOW)/clock_split.tcl
    split_slow_nets
    estimate_parasitics -placement
    split_slow_nets
    detailed_placement

    # the split moved the mean arrival that the port budgets count from
    read_sdc $::env(DVE_SDC)
    estimate_parasitics -placement
}

# cells in the macro channels that serve other macros
if {[info exists ::env(DVE_LEAF_MACRO_PINS)]} {
    source $::env(DVE_FLOW)/channel_clear.tcl
    channel_clear
    detailed_placement
    estimate_parasitics -placement
}

# delay cells for hold repair, which the platform's list of barred cells holds back
if {[info exists ::env(DVE_HOLD_CELLS)]} {
    foreach cell $::env(DVE_HOLD_CELLS) {
        set lib_cells [get_lib_cells */$cell]
        if {![llength $lib_cells]} {
            error "post_cts: no library cell $cell"
        }
        unset_dont_use $lib_cells
    }
}
# larger scan flops, which the barred list holds back from synthesis only
if {[info exists ::env(DVE_SIZE_CELLS)]} {
    foreach pattern $::env(DVE_SIZE_CELLS) {
        unset_dont_use [get_lib_cells */$pattern]
    }
}
# Pins whose hold the tree step leaves to the routed layout: the placement
# estimate gives their wires a fraction of their routed delay (see the
# configuration), so delay cells put there now are not needed later and
# stand on the path that setup repair must shorten.
set hold_skip {}
if {[env_var_exists_and_non_empty DVE_HOLD_SKIP_PINS]} {
    set hold_skip [get_pins $::env(DVE_HOLD_SKIP_PINS)]
    if {![llength $hold_skip]} {
        error "post_cts: no pin matches $::env(DVE_HOLD_SKIP_PINS)"
    }
    set_false_path -hold -to $hold_skip
    puts "post_cts: hold at [llength $hold_skip] pins left to the routed layout"
}
repair_timing_helper
if {[llength $hold_skip]} {
    unset_path_exceptions -hold -to $hold_skip
}
if {[info exists ::env(DVE_LEAF_MACRO_PINS)]} {
    channel_clear
}
detailed_placement
check_placement -verbose

# tree and slack after repair, which the stage's own report does not see
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
