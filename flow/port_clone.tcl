# Lighter nets above the input registers' leaves.
#
# The lane's inputs are timed against the mean clock arrival at the
# registers, and sign-off holds every port register within 5% of the period
# of that mean. The tree builder hangs the input registers' leaf buffers on
# four level-5 nets along the west edge, with 19 to 23 leaves each (42 to
# 88 fF); routed, the leaves behind them took 73 to 78 ps where a leaf
# under 12 takes about 40, and the input registers were clocked up to
# 64.9 ps after the mean at SS (lane_s25_eco2). A branch of stacked buffers
# of their own (flow/port_tree.tcl) did not track the tree across corners.
#
# Here each net of the register tree that drives a leaf of mostly input
# registers of the ports in DVE_PORT_CLONE, and more than DVE_PORT_CLONE_GROUP
# loads, is split into groups of at most that many nearby loads. The first
# group stays with the net's buffer and each other group gets a copy of that
# buffer, fed from the same net and placed at the group's middle. The depth
# of the tree and the kind of its nets stay as they were, so the branch
# keeps the tree's ratio between corners. port_input_registers and
# port_leaves come from post_cts.tcl, which sources this file; split_groups
# from clock_split.tcl, clock_buffer from clock_cells.tcl.

source $::env(DVE_FLOW)/clock_split.tcl
source $::env(DVE_FLOW)/clock_cells.tcl

proc port_clone {} {
    set block [ord::get_db_block]
    set group_size $::env(DVE_PORT_CLONE_GROUP)
    set inputs [port_input_registers $::env(DVE_PORT_CLONE) port_clone]
    set leaves [port_leaves $inputs]
    if {![llength $leaves]} {
        error "port_clone: no leaf buffer serves mostly input registers"
    }

    # the nets above those leaves
    set nets [dict create]
    foreach entry $leaves {
        set net [[[lindex $entry 0] findITerm A] getNet]
        dict set nets [$net getName] $net
    }

    set ::split_group $group_size
    set index 0
    set split 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "port_clone: no location for [[$iterm getInst] getName]"
            }
            lappend loads [list $iterm $x $y]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "port_clone: $name has no buffer as its driver"
        }
        if {[llength $loads] <= $group_size} {
            continue
        }
        set master [$driver getMaster]
        set source [[$driver findITerm A] getNet]
        lassign [$driver getLocation] dx dy
        set groups [split_groups $loads]

        # the group nearest the buffer stays with it
        set keep 0
        set best ""
        for {set g 0} {$g < [llength $groups]} {incr g} {
            set group [lindex $groups $g]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set keep $g
            }
        }
        for {set g 0} {$g < [llength $groups]} {incr g} {
            if {$g == $keep} {
                continue
            }
            set group [lindex $groups $g]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
            incr index
            set clone [clock_buffer $master clkbuf_port_$index $source $x $y]
            set clone_net [[$clone findITerm Y] getNet]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
        }
        incr split
        puts "port_clone: $name, [llength $loads] loads in [llength $groups] groups, [expr {[llength $groups] - 1}] copies of [$driver getName]"
    }
    puts "port_clone: [llength $leaves] leaves of [dict size $inputs] input registers under [dict size $nets] nets, $split nets split, $index buffers added"
    detailed_placement
}
