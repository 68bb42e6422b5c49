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
# buffers from its path.

proc port_tap {} {
    set block [ord::get_db_block]
    set levels $::env(DVE_PORT_TAP_LEVELS)

    # the input registers, by instance name: the first flops behind each
    # port, through at most three cells (the input buffer, an enable's mux)
    set inputs [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach pattern $::env(DVE_PORT_TAP) {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
                break
            }
        }
    }
    if {![llength $nets]} {
        error "port_tap: no input port matches $::env(DVE_PORT_TAP)"
    }
    set seen [dict create]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set inputs [$load getName] 1
                    }
                    continue
                }
                if {[$master isBlock] || [string match ICG* [$master getName]] || [dict exists $seen [$load getName]]} {
                    continue
                }
                dict set seen [$load getName] 1
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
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
        set up [$input getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver ""
            foreach other [$up getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set up [[$driver findITerm A] getNet]
        }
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
