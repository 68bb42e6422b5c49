# Gated branches clocked later, by buffers ahead of their clock gates.
#
# The banks' SRAMs take their write data from the fill window's entry
# registers, which sit on gated branches, through an AND-OR select of a few
# gates. The SRAM's write pins need 50 ps of hold at every corner, and in
# lane_s24's tree the SRAMs were clocked 53 ps after the entry registers at
# FF (251.8 ps against 198.6 ps, placement parasitics), so the tree step's
# hold repair put about 800 delay cells on the write data. Those cells sit on
# the path that the select shares (u_window/used to wd_in), which is the
# one that misses setup at SS once routed: setup repair at global route
# stalled behind them in lane_s22 (-74.6 ps) and, with the SRAMs clocked
# earlier instead, in lane_s23 (-162.3 ps).
#
# The entries' clock gates are clocked later instead: buffers in series
# ahead of each group of matching gates on one net, a stage at a time, until
# the worst hold slack at the named pins at FF reaches the target. The
# entries then launch later, which the select, launched from free
# registers, does not see; their own inputs gain hold, where the fill data
# registers' outputs fan out to eight entries each.
#
# DVE_BRANCH_DELAY         glob patterns of clock-gate instances
# DVE_BRANCH_DELAY_PINS    glob patterns of the pins whose hold sets the delay
# DVE_BRANCH_DELAY_SLACK   the hold slack to reach there, in ps
# DVE_BRANCH_DELAY_CELL    the buffer
# DVE_BRANCH_DELAY_STAGES  the most buffers in series
#
# pins_middle comes from post_cts.tcl, which sources this file.

proc branch_delay_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            error "branch_delay: no hold slack at [get_full_name $pin]"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc branch_delay {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DVE_BRANCH_DELAY_CELL)]
    if {$master eq "NULL"} {
        error "branch_delay: no master $::env(DVE_BRANCH_DELAY_CELL)"
    }
    set pins [get_pins $::env(DVE_BRANCH_DELAY_PINS)]
    if {![llength $pins]} {
        error "branch_delay: no pin matches $::env(DVE_BRANCH_DELAY_PINS)"
    }

    # the matching gates' clock pins, by the net that drives them
    set groups [dict create]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set match 0
        foreach pattern $::env(DVE_BRANCH_DELAY) {
            if {[string match $pattern $name]} {
                set match 1
                break
            }
        }
        if {!$match} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "branch_delay: $name has no clock net"
        }
        dict lappend groups [$net getName] $iterm
        incr gates
    }
    if {!$gates} {
        error "branch_delay: no clock gate matches $::env(DVE_BRANCH_DELAY)"
    }
    puts "branch_delay: $gates clock gates on [dict size $groups] nets"

    set stage 0
    while 1 {
        estimate_parasitics -placement
        set slack [branch_delay_slack $pins]
        puts [format "branch_delay: %d stages, worst hold slack at the named pins %.1f ps" $stage $slack]
        if {$slack >= $::env(DVE_BRANCH_DELAY_SLACK) || $stage >= $::env(DVE_BRANCH_DELAY_STAGES)} {
            break
        }
        incr stage
        set index 0
        set next [dict create]
        dict for {net_name iterms} $groups {
            set net [$block findNet $net_name]
            set buffer [odb::dbInst_create $block $master clkbuf_branch_${stage}_$index]
            set buffer_net [odb::dbNet_create $block clknet_branch_${stage}_$index]
            incr index
            $buffer_net setSigType CLOCK
            lassign [pins_middle $iterms branch_delay] x y
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $buffer_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            set x [expr {round($x - [$master getWidth] / 2)}]
            set y [expr {round($y - [$master getHeight] / 2)}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set next [$buffer_net getName] $iterms
        }
        set groups $next
    }
    if {$slack < $::env(DVE_BRANCH_DELAY_SLACK)} {
        puts [format "branch_delay: target %.1f ps not reached after %d stages" $::env(DVE_BRANCH_DELAY_SLACK) $stage]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
