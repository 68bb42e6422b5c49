# usage: FLAT_STA_* variables set, sta -no_init -exit scripts/flat_sta.tcl (scripts/flat_sta.py sets them)
# One mode at one corner of the block, timed flat: the top's netlist with
# every lane instance bound to the lane's own netlist and parasitics.
proc setting {name {default ""}} {
    if {[info exists ::env(FLAT_STA_$name)] && $::env(FLAT_STA_$name) ne ""} {
        return $::env(FLAT_STA_$name)
    }
    if {$default eq ""} {
        fail "FLAT_STA_$name is not set"
    }
    return $default
}

proc fail {text} {
    puts "flat_sta: ERROR $text"
    exit 2
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}

# Warnings while reading are faults here: an object that the constraints or
# the parasitics name and that the netlist lacks would leave a path untimed.
proc quietly {what script {accepted {}}} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set captured [sta::redirect_string_end]
    set warnings {}
    foreach line [split $captured \n] {
        if {[string match Warning* $line] && ($accepted eq "" || ![regexp $accepted $line])} {
            lappend warnings $line
        }
    }
    if {$status || [llength $warnings]} {
        puts [join [lrange [split $captured \n] 0 19] \n]
    }
    if {$status} {
        fail "$what: $message"
    }
    if {[llength $warnings]} {
        fail "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc ui {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set mode [setting MODE]
set corner [setting CORNER]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set lane_netlist [setting LANE_NETLIST]
set lane_spef [setting LANE_SPEF]
set sdc [setting SDC]
set platform [setting PLATFORM]
set reports [setting REPORTS]
set lanes [setting LANES 6]
set allowance [setting ALLOWANCE 0]
sta::set_thread_count [setting THREADS 1]
file mkdir $reports
set prefix $reports/${mode}_$corner

if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
foreach path [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
    need_file $path
}

# libraries of one corner
# Several corners in one session mix their delays, so a session loads one.
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt [setting VT "LVT SLVT"] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt library at $tag in $platform/lib/NLDM, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
    need_file $library
    read_liberty $library
}

# netlists
# The lane's module is read first, so that the top's instances bind to it.
quietly "reading $lane_netlist" {read_verilog $lane_netlist}
quietly "reading $top_netlist" {read_verilog $top_netlist}
# Taps, fill and decaps have no timing view and link as empty black boxes.
set physical {^(TAPCELL|FILLER|DECAP)}
quietly "linking dve" {link_design dve} "module [string range $physical 1 end]\\S* not found"

set lane_instances {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "dve_lane"} {
        lappend lane_instances [get_full_name $instance]
    }
}
set lane_instances [lsort -dictionary $lane_instances]
if {[llength $lane_instances] != $lanes} {
    fail "the top holds [llength $lane_instances] dve_lane instances, not $lanes"
}
foreach lane $lane_instances {
    if {![get_property [get_cells $lane] is_hierarchical]} {
        fail "$lane is not bound to the lane's netlist"
    }
}

# every leaf a library cell, and every lane copy alike
set leaves [dict create top 0]
foreach lane $lane_instances {
    dict set leaves $lane 0
}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set name [get_full_name $instance]
    set level [lindex [split $name /] 0]
    if {![dict exists $leaves $level]} {
        set level top
    }
    dict incr leaves $level
    if {[get_property $instance liberty_cell] eq "NULL" && ![regexp $physical [get_property $instance ref_name]]} {
        lappend unlinked "$name ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked]} {
    puts [join [lrange $unlinked 0 19] \n]
    fail "[llength $unlinked] cells do not link to a library cell"
}
set lane_cells [dict get $leaves [lindex $lane_instances 0]]
foreach lane $lane_instances {
    if {[dict get $leaves $lane] != $lane_cells || $lane_cells == 0} {
        fail "$lane holds [dict get $leaves $lane] cells, [lindex $lane_instances 0] $lane_cells"
    }
}
puts "flat_sta: cells top=[dict get $leaves top] lane=$lane_cells lanes=[llength $lane_instances]"

# parasitics
# The top's file must come first: a net that crosses a lane's edge is only
# stitched from both parts when the top's part is read before the lane's, and
# read the other way round it keeps neither part of the boundary nets.
proc read_parasitics {} {
    quietly "reading $::top_spef" {read_spef $::top_spef}
    foreach lane $::lane_instances {
        quietly "reading $::lane_spef into $lane" {read_spef -path $lane $::lane_spef}
    }
}
read_parasitics

# annotation, by level
# A driver whose net has no load (an unused input bit, an unused macro
# output, a tree's dummy load, a spare tie cell) has nothing to extract and
# is counted apart.
proc dangling {name} {
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [[sta::get_port_pin_error pin $name] net]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 1
    }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads == 0}]
}

proc annotation {report} {
    sta::redirect_file_begin $report
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set counts [dict create top {0 0 0}]
    foreach lane $::lane_instances {
        dict set counts $lane {0 0 0}
    }
    set section ""
    set sections 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            set section unannotated
            incr sections
        } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            set section partial
            incr sections
        } elseif {[regexp {^ (\S+)$} $line -> pin] && $section ne ""} {
            set level [lindex [split $pin /] 0]
            if {![dict exists $counts $level]} {
                set level top
            }
            lassign [dict get $counts $level] unannotated partial loose
            if {$section eq "partial"} {
                incr partial
            } elseif {[dangling $pin]} {
                incr loose
            } else {
                incr unannotated
            }
            dict set counts $level [list $unannotated $partial $loose]
        } elseif {!([regexp {^  \S+$} $line] && $section eq "partial") && [string trim $line] ne ""} {
            fail "unparsed line in $report: $line"
        }
    }
    close $file
    if {$sections != 2} {
        fail "$report has $sections of its 2 sections"
    }
    return $counts
}

set counts [annotation $prefix.annotation.rpt]
set short {}
dict for {level triple} $counts {
    lassign $triple unannotated partial loose
    puts "flat_sta: annotation level=$level unannotated=$unannotated partial=$partial dangling=$loose"
    if {$unannotated + $partial > $allowance} {
        lappend short "$level [expr {$unannotated + $partial}]"
    }
}
if {[llength $short]} {
    fail "drivers with unannotated nets beyond the allowance of $allowance: [join $short {, }] (see $prefix.annotation.rpt)"
}

# constraints of the mode
# Port budgets count from the mean arrival at the registers of the built
# tree, so the SDC is read with the tree taken as built and the parasitics
# already in place. Its set_load replaces the wire of a port's net, so the
# parasitics are read again afterwards, and must annotate as before.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
quietly "reading $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# the texel and lead macros have only a typical view, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register of the shift mode unclocked. With
# test_mode free the gates are timed open, as test_mode = 1 holds them;
# test_mode reaches nothing but the clock gates' SE pins.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}
read_parasitics
if {[annotation $prefix.annotation_again.rpt] ne $counts} {
    fail "the parasitics annotate otherwise when read again (see $prefix.annotation_again.rpt)"
}

# constraints as read
# rst_n and aresetn are asynchronous and have no input delay, and the first
# stage of each reset synchronizer is bounded by set_max_delay alone, which
# check_setup still lists as unconstrained. In the functional mode the SDC
# makes every path from a scan lock-up latch false (scripts/scan_paths.tcl
# proves that they reach only scan inputs), so the scan inputs that a latch
# drives are unconstrained there too; they are taken from the latches' own
# fanout, not from their names. Anything else fails: an unclocked register
# shows only as an unconstrained endpoint.
set lockup_ends [dict create]
if {$mode eq "func"} {
    set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockup_outputs]} {
        foreach pin [get_fanout -from $lockup_outputs -endpoints_only -flat] {
            dict set lockup_ends [string map {\\ {}} [get_full_name $pin]] 1
        }
    }
}
proc setup_findings {report args} {
    sta::redirect_string_begin
    check_setup -verbose {*}$args
    set text [sta::redirect_string_end]
    set file [open $report w]
    puts $file $text
    close $file
    set findings [dict create]
    set what ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> what]} {
            dict set findings $what {}
        } elseif {[regexp {^  (\S+)$} $line -> item] && $what ne ""} {
            dict lappend findings $what $item
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in $report: $line"
        }
    }
    return $findings
}
set accepted {
    {input ports? missing set_input_delay} {^(rst_n|aresetn)$}
    {unconstrained endpoints?} {^u_(main|fabric)_reset\\?/meta[^/]*/D$}
}
set faults {}
set loose {}
dict for {what items} [setup_findings $prefix.check_setup.rpt] {
    set pattern {}
    foreach {kind allowed} $accepted {
        if {[regexp "^$kind\$" $what]} {
            set pattern $allowed
        }
    }
    set rest {}
    set latched 0
    foreach item $items {
        if {$pattern ne "" && [regexp $pattern $item]} {
            continue
        }
        if {[regexp {^unconstrained endpoints?$} $what] && [dict exists $lockup_ends [string map {\\ {}} $item]]} {
            incr latched
            continue
        }
        lappend rest $item
    }
    if {$pattern eq "" || [llength $rest]} {
        lappend faults "[llength $items] $what ([join [lrange $rest 0 4] {, }][expr {[llength $rest] > 5 ? ", ..." : ""}])"
    } elseif {$latched} {
        lappend loose "[llength $items] $what, $latched of them scan inputs driven by lock-up latches"
    } else {
        lappend loose "[llength $items] $what"
    }
}
if {[llength $faults]} {
    fail "check_setup: [join $faults {; }] (see $prefix.check_setup.rpt)"
}
puts "flat_sta: unconstrained [expr {[llength $loose] ? [join $loose {, }] : "none"}]"

# slack
foreach {check side} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
    set path [sta::redirect_string_end]
    set file [open $prefix.$check.rpt w]
    puts $file $path
    close $file
    if {[string match "*No paths found*" $path]} {
        fail "no $check paths found"
    }
    if {![regexp -line {^Startpoint: (\S+)} $path -> start] || ![regexp -line {^Endpoint: (\S+)} $path -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> path_slack]} {
        fail "unparsed $check path in $prefix.$check.rpt"
    }
    set worst [ui [sta::worst_slack_cmd $side]]
    if {abs($worst - $path_slack) > 0.15} {
        fail "the worst $check path has slack $path_slack, the worst endpoint $worst"
    }
    sta::redirect_file_begin $prefix.$check.endpoints.rpt
    report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end
    sta::redirect_file_end
    set tns [ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    puts "flat_sta: $check mode=$mode corner=$corner wns=$worst tns=$tns violations=$violations start=$start end=$end"
}
puts "flat_sta: endpoints=[sta::endpoint_count]"
puts "flat_sta: done mode=$mode corner=$corner"
