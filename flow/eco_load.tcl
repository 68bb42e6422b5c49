# the routed, filled database with its extracted parasitics, each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set eco_results [file join [file dirname $::env(RESULTS_DIR)] $::env(DVE_ECO_VARIANT)]
file mkdir $eco_results

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    error "eco: no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# the pins over their slew limit, from the checks' report
proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# the driving pins of the nets of the given pins; with skip_clock, none of
# a net that reaches a register's clock
proc eco_slew_drivers {pins skip_clock} {
    set drivers {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        if {$skip_clock && [llength [get_pins -quiet -of_objects $net -filter "is_register_clock == 1"]]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name $driver]
        }
    }
    return $drivers
}
