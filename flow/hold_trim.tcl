# Delay cells that the tree step's hold repair set with placement parasitics
# and that global routing's parasitics no longer need. On lane_s22's global
# route the window's write data into bank 3 (wd_in[60]) kept +69.4 ps of hold
# at FF behind two HB4 cells, and their 167 ps at SS left its setup at
# -140.7 ps, where setup repair stalled at -74.6 ps. A delay cell goes when
# the hold slack at its output, at every corner, exceeds DVE_HOLD_TRIM ps,
# which covers the largest cell's delay at FF and the ECO's margin. Cells
# are taken from the largest slack down and timing is updated after each, so
# of two cells in a row only as many go as the slack allows. Hold that
# routing takes away again is the ECO's to mend.
proc hold_trim {} {
    # slack as STA reports it, in the libraries' time unit (ps in ASAP7)
    set limit [sta::time_sta_ui [expr {$::env(DVE_HOLD_TRIM) * 1e-12}]]
    set cells {}
    foreach pattern $::env(DVE_HOLD_CELLS) {
        foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $pattern"] {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        puts "hold_trim: no delay cells"
        return
    }
    set removed 0
    set kept 0
    # one pass from the largest slack down; a cell's slack is read again
    # just before it is judged, after the removals before it
    set ranked {}
    foreach inst $cells {
        set pin [get_pins -of_objects $inst -filter "direction == output"]
        lappend ranked [list [get_property $pin slack_min] [get_full_name $inst]]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set name [lindex $entry 1]
        set inst [get_cells $name]
        set pin [get_pins -of_objects $inst -filter "direction == output"]
        set slack [get_property $pin slack_min]
        # an unconstrained output (INF) keeps its cell: a mode that this
        # stage does not time may need it
        if {[string is double -strict $slack] && $slack > $limit} {
            remove_buffers $inst
            incr removed
        } else {
            incr kept
        }
    }
    puts "hold_trim: $removed of [llength $cells] delay cells removed, $kept kept (hold slack above $::env(DVE_HOLD_TRIM) ps at their output)"
}
