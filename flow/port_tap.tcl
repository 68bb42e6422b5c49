# Leaf buffers of the input port registers hung higher in the register tree.
#
# The lane's inputs are timed against the mean clock arrival at the
# registers (70% of the period outside, a minimum delay of 0), so an input
# register clocked after that mean needs delay cells to hold. Along the
# west edge those registers sit at the far ends of the tree: routed, the
# fill-data registers were clocked 26.7 ps after the mean at FF and 40.9 ps
# after it at SS, and 450 of the 806 hold endpoints of the routed lane were
# input registers (lane_s25, before its ECO), with the worst at -50.7 ps
# (span_du_q).
#
# Each leaf buffer whose registers are mostly input registers (reached from
# the ports named in DVE_PORT_TAP with no register between) takes its input
# from the net DVE_PORT_TAP_LEVELS buffers further up, and so drops those
# buffers from its path. tree_net_up comes from post_cts.tcl, which sources
# this file.

proc port_tap {} {
    set block [ord::get_db_block]
    set levels $::env(DVE_PORT_TAP_LEVELS)

    # the input registers, by instance name: the first flops behind each
    # port, through buffers and delay cells and at most two other cells
    # (an enable's mux)
    set inputs [dict create]
    set work {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach pattern $::env(DVE_PORT_TAP) {
            if {[string match $pattern [$bterm getName]]} {
                lappend work [list [$bterm getNet] 0]
                break
            }
        }
    }
    if {![llength $work]} {
        error "port_tap: no input port matches $::env(DVE_PORT_TAP)"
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
        error "port_tap: no register behind $::env(DVE_PORT_TAP)"
    }

    set moved 0
    set registers 0
    foreach inst [$block getInsts] {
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
        if {!$total || 2 * $count < $total} {
            continue
        }
        # up the chain of tree buffers
        set input [$inst findITerm A]
        set up [tree_net_up [$input getNet] $levels]
        if {$up eq [$input getNet]} {
            continue
        }
        $input disconnect
        $input connect $up
        incr moved
        incr registers $total
        puts "port_tap: [$inst getName] ($count of $total registers on inputs) onto [$up getName]"
    }
    puts "port_tap: [dict size $inputs] input registers, $moved leaves with $registers registers moved $levels levels up"
}
