# Hold ECO on a routed level:
#   FLOW_VARIANT=base flow/orfs.sh dve_lane run RUN_SCRIPT=flow/eco_hold.tcl DVE_ECO_VARIANT=base_eco
# Reads the routed, filled database and its extracted SPEF, inserts delay
# cells where hold fails, routes the touched nets again and writes
# 6_1_fill.odb of the ECO's own variant, from which 'do-6_report do-gds'
# finish it. Cells that were placed keep their places.
source $::env(DVE_FLOW)/eco_load.tcl

# the routed state
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# delay cells, as in the tree step
remove_fillers
global_route -start_incremental
foreach cell $::env(DVE_HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
}
if {[info exists ::env(DVE_SIZE_CELLS)]} {
    foreach pattern $::env(DVE_SIZE_CELLS) {
        unset_dont_use [get_lib_cells */$pattern]
    }
}
# Slew and capacitance first where asked. The routed nets are longer than
# global route estimated, and 448 pins missed the slew limit at SS after a
# hold-only ECO, 288 of them in the tag unit (run
# lane_s17_eco). New nets have no parasitics and are estimated (EST-0027).
if {[env_var_exists_and_non_empty DVE_ECO_DESIGN] && $::env(DVE_ECO_DESIGN)} {
    repair_design -verbose
}

# Slew by driver size where asked (DVE_ECO_SLEW_SIZE, the limit in ps to
# reach at every corner): each driver of a net with a pin over it steps up
# to the next larger cell of its family and threshold, three rounds at most.
# No buffer is added, since a new net has no route to estimate it from.

proc eco_larger_cell {master} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_\w+)$} $master -> family drive suffix]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    set best_area 0
    foreach cell [get_lib_cells */${family}x*_$suffix] {
        set name [get_name $cell]
        if {[string match *xp* $name] || [string match *x1p* $name]
            || ![regexp "^${family}x(\[0-9\]+f?)_$suffix\$" $name]} {
            continue
        }
        set cell_area [get_property $cell area]
        if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
            set best $name
            set best_area $cell_area
        }
    }
    return $best
}

proc eco_slew_size {limit} {
    set_max_transition $limit [current_design]
    for {set round 1} {$round <= 3} {incr round} {
        set drivers [dict create]
        foreach driver [eco_slew_drivers [eco_slew_violators] 0] {
            dict set drivers [get_full_name [get_cells -of_objects [get_pins $driver]]] 1
        }
        set sized 0
        set largest 0
        foreach inst [dict keys $drivers] {
            set cell [get_cells $inst]
            set larger [eco_larger_cell [get_property $cell ref_name]]
            if {$larger eq ""} {
                incr largest
                if {$round == 3} {
                    puts "eco_hold: no larger cell for $inst ([get_property $cell ref_name])"
                }
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$larger] 0]
            incr sized
        }
        puts "eco_hold: slew round $round, [dict size $drivers] drivers over $limit ps, $sized sized up, $largest without a larger cell"
        if {!$sized} {
            break
        }
    }
    puts "eco_hold: [llength [eco_slew_violators]] pins over $limit ps after sizing"
}
# the SDC is written here, without the tighter limit
if {[env_var_exists_and_non_empty DVE_ECO_SLEW_SIZE]} {
    write_sdc -no_timestamp $eco_results/6_1_fill.sdc
    eco_slew_size $::env(DVE_ECO_SLEW_SIZE)
}

# Setup first where asked, since its resized cells change hold. It sizes
# cells only: a new buffer's net has no global route to estimate it from,
# and setup repair with buffering stopped with RSZ-0074 (run lane_s13_eco).
if {[info exists ::env(DVE_ECO_SETUP)] && $::env(DVE_ECO_SETUP)} {
    set setup_margin [expr {[env_var_exists_and_non_empty DVE_ECO_SETUP_MARGIN] ? $::env(DVE_ECO_SETUP_MARGIN) : 0}]
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $::env(DVE_ECO_HOLD_MARGIN) -verbose

# Hold repair leaves endpoints whose fix it would place on a net that other
# endpoints share, short of setup there (RSZ-0064): in lane_s25_eco2 the
# span inputs' enable fans out from one port to about 600 registers, and
# repair stopped at -43.0 ps on them. With DVE_ECO_PIN_DELAY, each endpoint
# still short of hold gets delay cells of its own from the list in
# DVE_ECO_PIN_DELAY (cell and its delay at FF in ps, shortest first), at
# its D or SI pin, or else at the latest cell input of its path, where the
# setup slack keeps DVE_ECO_PIN_DELAY_SETUP times their delay at FF.
proc eco_pin_delay {} {
    set table $::env(DVE_ECO_PIN_DELAY)
    set ratio $::env(DVE_ECO_PIN_DELAY_SETUP)
    set margin $::env(DVE_ECO_HOLD_MARGIN)
    set longest [lindex $table end-1]
    set longest_ps [lindex $table end]
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    # The paths are read first, and only then the pins' setup slack and the
    # insertions, since either of those frees the paths.
    set found {}
    foreach path $paths {
        # the SDC's time unit is the ps
        lappend found [get_full_name [get_property $path endpoint]] [expr {$margin - [get_property $path slack]}]
    }
    set ends {}
    foreach {name need} $found {
        set pin [get_pins $name]
        lappend ends [list $name [get_property $pin lib_pin_name] $need [get_property $pin slack_max]]
    }
    set inserted 0
    set skipped 0
    set walked 0
    set used [dict create]
    foreach end $ends {
        lassign $end name port need setup
        if {$need > 4 * $longest_ps} {
            error "eco_hold: $name is $need ps short of hold, more than four delay cells"
        }

        # cells: the longest as often as needed, then the shortest that covers the rest
        set cells {}
        set covered 0.0
        while {$need - $covered > $longest_ps} {
            lappend cells $longest
            set covered [expr {$covered + $longest_ps}]
        }
        foreach {cell delay} $table {
            if {$delay >= $need - $covered} {
                lappend cells $cell
                set covered [expr {$covered + $delay}]
                break
            }
        }

        # A macro pin, or a pin whose setup would not keep the delay: the
        # delay goes on the latest cell input of the failing path whose
        # setup slack keeps it, ahead of the join of a setup-critical
        # select (bank 3's write data, run lane_s30h).
        if {$port in {D SI} && [string is double -strict $setup] && $setup >= $ratio * $covered} {
            set target $name
        } else {
            set target [eco_walk_pin $name [expr {$ratio * $covered}]]
            if {$target eq "" || [dict exists $used $target]} {
                incr skipped
                continue
            }
            incr walked
            puts "eco_hold: $name mended at $target"
        }
        dict set used $target 1
        foreach cell $cells {
            incr inserted
            incr ::eco_pin_cells
            insert_buffer -buffer_cell $cell -load_pins [list [get_pins $target]] \
                -buffer_name eco_hold_pin$::eco_pin_cells -net_name eco_hold_net$::eco_pin_cells
        }
    }
    puts "eco_hold: [llength $ends] endpoints under the hold margin, $inserted delay cells, $walked endpoints mended up the path, $skipped left (no pin on the path keeps setup, or one mended already)"
    return [expr {$inserted}]
}

# the latest cell input on the endpoint's shortest path, the endpoint
# excluded, whose setup slack keeps the given time
proc eco_walk_pin {endpoint keep} {
    set paths [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set points [lreverse [get_property [lindex $paths 0] points]]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            break
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup >= $keep} {
            return [get_full_name $pin]
        }
    }
    return ""
}
if {[env_var_exists_and_non_empty DVE_ECO_PIN_DELAY]} {
    set ::eco_pin_cells 0
    for {set round 1} {$round <= 3} {incr round} {
        if {![eco_pin_delay]} {
            break
        }
    }

    # the delay cells' setup cost, by sizing again, the delay cells kept
    if {[info exists ::env(DVE_ECO_SETUP)] && $::env(DVE_ECO_SETUP)} {
        set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
        set_dont_touch $delay_cells
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
        unset_dont_touch $delay_cells
    }
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

# Only new and resized cells move, and the unchanged cells beside a resized
# one: an upsized cell grows in place over its neighbours, and with those
# locked the legalizer left 19 overlaps (DPL-0033, run lane_s17's ECO).
# Neighbours are the cells of the same and the adjacent rows within
# DVE_ECO_FREE_UM (default 3 um) of a resized cell's outline.
set free_dbu [expr {round([expr {[info exists ::env(DVE_ECO_FREE_UM)] ? $::env(DVE_ECO_FREE_UM) : 3.0}] * [$block getDbUnitsPerMicron])}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
array set by_row {}
set resized {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    set box [$inst getBBox]
    lappend by_row([expr {[$box yMin] / $row_height}]) $inst
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
array set freed {}
foreach inst $resized {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $free_dbu}]
    set x1 [expr {[$box xMax] + $free_dbu}]
    set r0 [expr {[$box yMin] / $row_height - 1}]
    set r1 [expr {([$box yMax] - 1) / $row_height + 1}]
    for {set r $r0} {$r <= $r1} {incr r} {
        if {![info exists by_row($r)]} {
            continue
        }
        foreach other $by_row($r) {
            set obox [$other getBBox]
            if {[$obox xMax] > $x0 && [$obox xMin] < $x1} {
                set freed([$other getName]) 1
            }
        }
    }
}
set locked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && ![info exists freed($name)] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "eco_hold: [llength $resized] resized cells, [array size freed] cells free to move beside them, $locked locked"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# wires of every net on a new, moved or resized cell go, and with
# DVE_ECO_ABUT (the default) those of the cells that abut one: the detailed
# router stopped with DRT-1231 on an untouched register whose pin a new
# neighbour had cut off (run lane_s17's ECO), as it does on other blocks.
# Without it, only the changed cells' nets go, and a pin that the router
# then names in DRT-1231 has its cell's nets routed again (below).
set eco_abut [expr {![info exists ::env(DVE_ECO_ABUT)] || $::env(DVE_ECO_ABUT)}]
set changed {}
array unset by_row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    lappend by_row([expr {[[$inst getBBox] yMin] / $row_height}]) $inst
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
set abut_dbu [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
array unset rerouted
foreach inst $changed {
    set rerouted([$inst getName]) $inst
    if {!$eco_abut} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![info exists by_row($row)]} {
        continue
    }
    foreach other $by_row($row) {
        set obox [$other getBBox]
        if {[$obox xMax] >= [$box xMin] - $abut_dbu && [$obox xMin] <= [$box xMax] + $abut_dbu} {
            set rerouted([$other getName]) $other
        }
    }
}

proc eco_destroy_wires {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

proc eco_destroy_all_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

set count [eco_destroy_wires [lmap {name inst} [array get rerouted] {set inst}]]
puts "eco_hold: [llength $changed] cells changed, [array size rerouted] with their neighbours, $count nets to route again"

# The nets that the flow's detailed router left in violation are routed
# again too (lane_s20: one M2 spacing marker beside the lead FIFO's west
# macro). A net named there that the database lacks stops the ECO. The
# report is the flow's, or DVE_ECO_DRC_REPORT where the base's wires came
# from an earlier ECO's route.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[env_var_exists_and_non_empty DVE_ECO_DRC_REPORT]} {
    set drc_report $::env(DVE_ECO_DRC_REPORT)
}
if {![file exists $drc_report]} {
    error "eco_hold: no detailed route report $drc_report"
}
set fh [open $drc_report]
set drc_names [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $fh]] {
    dict set drc_names $name 1
}
close $fh
set drc_count 0
foreach name [dict keys $drc_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_hold: $drc_report names net $name, which the database lacks"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr drc_count
    }
    # With DVE_ECO_DRC_REGUIDE, such a net also gets a new global route:
    # one of its pins is taken off and put back, which marks it for the
    # incremental global route. Its kept guides gave lane_s30h_eco3 the same
    # three markers at the lead FIFO's macro in every iteration from the 29th.
    if {[env_var_exists_and_non_empty DVE_ECO_DRC_REGUIDE] && $::env(DVE_ECO_DRC_REGUIDE) && ![$net isSpecial]} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "eco_hold: $drc_count nets from the detailed router's violations to route again"
set grt_args [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$grt_args

# Past DVE_ECO_REROUTE_ABOVE nets to route again, every signal wire goes and
# the detailed router starts again from the global routes. The changed nets
# of lane_s29_eco (9,909) routed among the kept wires stood at 3,295
# violations after four iterations and 45 minutes, where the lane's full
# detailed route takes about an hour to none.
set reroute_nets [expr {$count + $drc_count}]
if {[env_var_exists_and_non_empty DVE_ECO_REROUTE_ABOVE] && $reroute_nets > $::env(DVE_ECO_REROUTE_ABOVE)} {
    set destroyed [eco_destroy_all_wires]
    puts "eco_hold: $reroute_nets nets over $::env(DVE_ECO_REROUTE_ABOVE), wires of all $destroyed routed signal nets removed"
}

# With DVE_ECO_GLOBAL_ROUTE every signal wire goes and global routing
# starts again with the flow's derates (flow/pre_grt.tcl) before the
# detailed route. A detailed route after the ECO's incremental global route
# started from 23,631 violations and rerouted the whole lane anyway
# (lane_s30h_eco2's first start), so new guides cost only the global route.
if {[env_var_exists_and_non_empty DVE_ECO_GLOBAL_ROUTE] && $::env(DVE_ECO_GLOBAL_ROUTE)} {
    set destroyed [eco_destroy_all_wires]
    puts "eco_hold: wires of all $destroyed routed signal nets removed, global route again"
    source $::env(DVE_FLOW)/pre_grt.tcl
    set grt_all [list -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)]
    if {[env_var_exists_and_non_empty ENABLE_RESISTANCE_AWARE] && $::env(ENABLE_RESISTANCE_AWARE)} {
        lappend grt_all -resistance_aware
    }
    global_route {*}$grt_all
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

if {[info exists ::env(DVE_ECO_DRY)] && $::env(DVE_ECO_DRY)} {
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
    puts "eco_hold: stopped before detailed routing"
    exit
}

# detailed route as in the flow
set end_iteration [expr {[env_var_exists_and_non_empty DVE_ECO_ROUTE_END_ITERATION] ? $::env(DVE_ECO_ROUTE_END_ITERATION) : $::env(DETAILED_ROUTE_END_ITERATION)}]
set route_args [list -droute_end_iter $end_iteration -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# A pin that DRT-1231 names gets its cell's nets routed again, globally
# first, and the route starts over, four times at most.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt >= 4 || ![llength $pins]} {
        error "eco_hold: detailed route failed on attempt $attempt: $message"
    }
    set insts {}
    foreach {line pin} $pins {
        set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
        if {$inst eq "NULL"} {
            error "eco_hold: no cell for $pin"
        }
        lappend insts $inst
    }
    global_route -start_incremental
    set count [eco_destroy_wires $insts]
    global_route -end_incremental {*}$grt_args
    puts "eco_hold: attempt $attempt stopped at [llength $insts] pins without access, $count nets routed again"
}
if {![design_is_routed]} {
    error "eco_hold: nets left unrouted"
}

# fill and supplies
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $eco_results/6_1_fill.odb
if {![env_var_exists_and_non_empty DVE_ECO_SLEW_SIZE]} {
    write_sdc -no_timestamp $eco_results/6_1_fill.sdc
}
puts "eco_hold: written to $eco_results"
