# A clock branch of its own for the input port registers.
#
# The lane's inputs are timed against the mean clock arrival at the
# registers (70% of the period outside, a minimum delay of 0), and sign-off
# holds every port register within 5% of the period of that mean. In the
# register tree the input registers hang on four level-5 nets along the west
# edge, each driving 19 to 23 leaf buffers, at the far ends of the tree:
# routed, they were clocked up to 64.9 ps after the mean at SS and 59.6 ps
# at FF (lane_s25_eco2). Hold repair then put delay cells on their inputs,
# and those cost the same inputs their setup (-93.2 ps at SS).
#
# The leaf buffers whose registers are mostly input registers of the ports
# in DVE_PORT_TREE leave the register tree. A tree of their own, in groups
# of at most DVE_PORT_TREE_GROUP loads under a buffer at the group's middle,
# starts at the end of the clock trunk (the net of the last trunk repeater,
# or of the clock pin's buffer). A chain of repeaters runs from there to its
# root, at most DVE_CLOCK_TRUNK_STEP um apart. With placement parasitics the
# chain then gets buffers in front until the moved registers' mean arrival
# lies DVE_PORT_TREE_LEAD ps ahead of the mean of all registers at the
# corner DVE_PORT_TREE_CORNER, since routing has read the west edge's clock
# later than placement did (lane_s25: 10 to 28 ps after the mean at FF with
# placement parasitics, up to 60 ps routed). tree_net_up, pins_middle,
# port_input_registers and port_leaves come from post_cts.tcl, which sources
# this file; split_groups from clock_split.tcl.

source $::env(DVE_FLOW)/clock_split.tcl

# the net that the trunk's last repeater (or the clock pin's buffer) drives
# above net
proc port_tree_trunk {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "port_tree: no trunk above [$net getName]"
        }
        if {[regexp {^clkbuf_(trunk[0-9]+|pin)_} [$driver getName]]} {
            return $net
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "port_tree: [$driver getName] stands between [$net getName] and the trunk"
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc port_tree_buffer {name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DVE_PORT_TREE_CELL)]
    if {$master eq "NULL"} {
        error "port_tree: no cell $::env(DVE_PORT_TREE_CELL)"
    }
    # off any macro and its halo, below it
    set halo [expr {round(($::env(DVE_MACRO_HALO) + 0.108) * [$block getDbUnitsPerMicron])}]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock]} {
            continue
        }
        set box [$other getBBox]
        if {$x >= [$box xMin] - $halo - [$master getWidth] && $x <= [$box xMax] + $halo
            && $y >= [$box yMin] - $halo - [$master getHeight] && $y <= [$box yMax] + $halo} {
            set y [expr {[$box yMin] - $halo - [$master getHeight]}]
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# mean arrival of the registers in regs (a dict by instance name) less the
# mean of all registers, in ps, as {corner offset}, from the measure that
# the SDC's port budgets take
proc port_tree_offsets {regs} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        error "port_tree: the clock has no measured arrival"
    }
    set names [dict create]
    dict for {name value} $regs {
        dict set names [string map {\\ {}} $name] 1
    }
    set regs $names
    set offsets {}
    dict for {corner mean} $means {
        set sum 0.0
        set count 0
        dict for {pin corners} $pins {
            # the database escapes brackets in names, the timer does not
            set inst [string map {\\ {}} [sta::get_full_name [$pin instance]]]
            if {[dict exists $regs $inst] && [dict exists $corners $corner]} {
                set sum [expr {$sum + [dict get $corners $corner]}]
                incr count
            }
        }
        if {!$count} {
            error "port_tree: no moved register has an arrival at $corner"
        }
        dict set offsets $corner [expr {($sum / $count - $mean) * 1e12}]
    }
    return $offsets
}

proc port_tree {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set inputs [port_input_registers $::env(DVE_PORT_TREE) port_tree]
    set leaves [port_leaves $inputs]
    if {![llength $leaves]} {
        error "port_tree: no leaf buffer serves mostly input registers"
    }

    # the registers that move, and the trunk that the branch starts from
    set moved [dict create]
    set loads {}
    set trunk ""
    foreach entry $leaves {
        lassign $entry leaf count total
        set input [$leaf findITerm A]
        set net_trunk [port_tree_trunk [$input getNet]]
        if {$trunk eq ""} {
            set trunk $net_trunk
        } elseif {$trunk ne $net_trunk} {
            error "port_tree: leaves under two trunks, [$trunk getName] and [$net_trunk getName]"
        }
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                dict set moved [[$iterm getInst] getName] 1
            }
        }
        lassign [$input getAvgXY] found x y
        $input disconnect
        lappend loads [list $input $x $y]
    }

    # levels of buffers, each at the middle of its group, up to one root
    set ::split_group $::env(DVE_PORT_TREE_GROUP)
    set level 0
    set index 0
    while {[llength $loads] > 1} {
        incr level
        set next {}
        foreach group [split_groups $loads] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set buffer [port_tree_buffer clkbuf_port_[incr index] $x $y]
            set net [[$buffer findITerm Y] getNet]
            foreach load $group {
                [lindex $load 0] connect $net
            }
            lassign [[$buffer findITerm A] getAvgXY] found bx by
            lappend next [list [$buffer findITerm A] $bx $by]
        }
        puts "port_tree: level $level, [llength $next] buffers over [llength $loads] loads"
        set loads $next
    }
    lassign [lindex $loads 0] root_input root_x root_y

    # repeaters from the trunk's end to the root
    set trunk_driver ""
    foreach iterm [$trunk getITerms] {
        if {[$iterm isOutputSignal]} {
            set trunk_driver [$iterm getInst]
        }
    }
    lassign [$trunk_driver getLocation] tx ty
    set step [expr {$::env(DVE_CLOCK_TRUNK_STEP) * $unit}]
    set length [expr {abs($root_x - $tx) + abs($root_y - $ty)}]
    set pieces [expr {max(1, int(ceil($length / $step)))}]
    set chain {}
    set driven [$root_input getNet]
    set head $root_input
    for {set i [expr {$pieces - 1}]} {$i >= 1} {incr i -1} {
        set x [expr {$tx + ($root_x - $tx) * $i / $pieces}]
        set y [expr {$ty + ($root_y - $ty) * $i / $pieces}]
        set repeater [port_tree_buffer clkbuf_port_chain_$i $x $y]
        $head connect [[$repeater findITerm Y] getNet]
        set head [$repeater findITerm A]
        lappend chain $repeater
    }
    $head connect $trunk
    set front $head
    puts [format "port_tree: %d leaves with %d registers (%d on inputs) from %s, %.1f um to the root in %d pieces" \
        [llength $leaves] [dict size $moved] [dict size $inputs] [$trunk getName] [expr {$length / $unit}] $pieces]
    detailed_placement

    # buffers in front of the chain until the branch leads the mean by
    # DVE_PORT_TREE_LEAD ps at DVE_PORT_TREE_CORNER
    set corner $::env(DVE_PORT_TREE_CORNER)
    set goal [expr {-$::env(DVE_PORT_TREE_LEAD)}]
    # a BUFx12f ahead of a branch adds about 9 ps at the fast corner
    # (flow/tree_balance.tcl), and the first round corrects it
    set per 9.0
    set added 0
    for {set round 1} {$round <= 4} {incr round} {
        read_sdc $::env(DVE_SDC)
        estimate_parasitics -placement
        set offsets [port_tree_offsets $moved]
        if {![dict exists $offsets $corner]} {
            error "port_tree: no corner $corner among [dict keys $offsets]"
        }
        set offset [dict get $offsets $corner]
        puts "port_tree: round $round, $added buffers in front, offsets [dict map {c o} $offsets {format %.1f $o}] ps"
        if {[info exists last] && $added > $last_added} {
            set per [expr {max(2.0, ($offset - $last) / ($added - $last_added))}]
        }
        set count [expr {int(round(($goal - $offset) / $per))}]
        if {$count <= 0} {
            break
        }
        set last $offset
        set last_added $added
        for {set i 0} {$i < $count} {incr i} {
            set buffer [port_tree_buffer clkbuf_port_delay_[incr added] $tx $ty]
            $front disconnect
            $front connect [[$buffer findITerm Y] getNet]
            set front [$buffer findITerm A]
            $front connect $trunk
        }
        detailed_placement
    }
    if {$offset > $goal + $per} {
        puts [format "port_tree: the branch is %.1f ps after its goal with no buffer in front" [expr {$offset - $goal}]]
    }
    puts [format "port_tree: %d buffers in front, %.1f ps from the mean at %s (goal %.1f)" $added $offset $corner $goal]
}
