# The platform estimates clock wires at 51 ohm/um; the tree runs on M4 and M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that launch their inputs, and hold repair would
# then fill the channels with buffers. Their clock pins leave the net while
# the tree is built, and post_cts.tcl hangs each on the nearest register leaf.
set ::dve_macro_clocks {}
if {[info exists ::env(DVE_LEAF_MACRO_PINS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach macro_pin $::env(DVE_LEAF_MACRO_PINS) {
            lassign [split $macro_pin /] master pin
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "pre_cts: [$inst getName]/$pin has no clock net"
            }
            lappend ::dve_macro_clocks [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
    puts "pre_cts: [llength $::dve_macro_clocks] macro clock pins off the tree"
}

# clock gates at their sinks
if {[info exists ::env(DVE_GATE_GROUP)]} {
    source $::env(DVE_FLOW)/gate_clone.tcl
    clone_gates $::env(DVE_GATE_GROUP) $::env(DVE_GATE_CELL) [expr {[info exists ::env(DVE_GATE_SPAN)] ? $::env(DVE_GATE_SPAN) : 0}]
    detailed_placement
}

# gates drive their registers without a tree of their own
# The nets go to the builder as database objects, since set_cts_config
# -skip_nets takes names, whose brackets get_nets would read as patterns.
if {[env_var_exists_and_non_empty DVE_GATE_LEAF]} {
    set skipped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            cts::set_skip_clock_nets $net
            incr skipped
        }
    }
    puts "pre_cts: $skipped gate nets left without a tree"
}
