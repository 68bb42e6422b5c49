# Threshold-swap ECO on a routed level:
#   FLOW_VARIANT=base flow/orfs.sh dve_lane run RUN_SCRIPT=flow/eco_vt.tcl DVE_ECO_VARIANT=base_vt
# Cells change only to the same cell of another threshold, whose outline
# and pins are the same, so every wire stays and the extracted parasitics
# still hold. A detailed route after a placement ECO routes the whole lane
# again, and the estimate of the sizing behind it was lost (setup +5.0 ps
# estimated, -127.0 ps routed, run lane_s30h_eco3).
source $::env(DVE_FLOW)/eco_load.tcl
write_sdc -no_timestamp $eco_results/6_1_fill.sdc

# the same cell in the given threshold, if the library has it
proc eco_vt_twin {master vt} {
    if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
        return ""
    }
    set twin $stem$vt
    if {$twin eq $master || ![llength [get_lib_cells -quiet */$twin]]} {
        return ""
    }
    return $twin
}

# Cells on each failing path, from its end, step one threshold while the
# other check through them keeps its margin: faster for setup (repair_timing
# with vt_swap alone crashed here), slower for hold.
proc eco_vt_paths {check margin other_margin steps} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set other [expr {$check eq "setup" ? "slack_min" : "slack_max"}]
    set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    set ends [lmap path $paths {get_full_name [get_property $path endpoint]}]
    set swapped 0
    foreach end $ends {
        set path [lindex [find_timing_paths -to [get_pins $end] -path_delay $delay -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= $margin} {
            continue
        }
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
                break
            }
            set master [get_property $cell ref_name]
            if {![regexp {_(L|R|SL)$} $master -> vt] || ![dict exists $steps $vt]} {
                continue
            }
            set twin [eco_vt_twin $master [dict get $steps $vt]]
            if {$twin eq ""} {
                continue
            }
            set kept [get_property $pin $other]
            if {![string is double -strict $kept] || $kept < $other_margin} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            incr swapped
            if {[get_property [lindex [find_timing_paths -to [get_pins $end] -path_delay $delay -group_path_count 1] 0] slack] >= $margin} {
                break
            }
        }
    }
    puts "eco_vt: $check, [llength $ends] endpoints under $margin ps, $swapped cells swapped"
    return $swapped
}

set setup_margin $::env(DVE_ECO_SETUP_MARGIN)
set hold_margin $::env(DVE_ECO_HOLD_MARGIN)

# With DVE_ECO_VT_SLEW, the driver of each net with a pin over the slew
# limit first steps to a faster threshold (R to L, L to SL), whose stronger
# output edge shortens its wire's, while the hold slack at its output keeps
# 15 ps over the margin, and while the share of SLVT cells stays under
# DVE_ECO_VT_SLVT_MAX percent. A wire's own resistance stays: in
# lane_s30h_eco3_vt four of the worst pins sat on nets of 190 to 265 um
# on M2 to M5.
# SLVT cells and all standard cells
proc eco_vt_slvt_count {} {
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $master]} {
            incr all
            if {[string match *_ASAP7_75t_SL $master]} {
                incr slvt
            }
        }
    }
    return [list $slvt $all]
}
if {[env_var_exists_and_non_empty DVE_ECO_VT_SLEW] && $::env(DVE_ECO_VT_SLEW)} {
    set slvt_max $::env(DVE_ECO_VT_SLVT_MAX)
    for {set round 1} {$round <= 2} {incr round} {
        set pins [eco_slew_violators]
        # clock nets keep their tree's cells
        set drivers [dict create]
        foreach driver [eco_slew_drivers $pins 1] {
            dict set drivers $driver 1
        }
        set swapped 0
        lassign [eco_vt_slvt_count] slvt all
        foreach name [dict keys $drivers] {
            set driver [get_pins $name]
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regexp {_(L|R)$} $master -> vt]} {
                continue
            }
            set faster [dict get {R L L SL} $vt]
            if {$faster eq "SL" && 100.0 * ($slvt + 1) / $all >= $slvt_max} {
                continue
            }
            set twin [eco_vt_twin $master $faster]
            if {$twin eq ""} {
                continue
            }
            set kept [get_property $driver slack_min]
            if {![string is double -strict $kept] || $kept < $hold_margin + 15} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            incr swapped
            if {$faster eq "SL"} {
                incr slvt
            }
        }
        puts "eco_vt: slew round $round, [llength $pins] pins over the limit, [dict size $drivers] drivers, $swapped swapped, SLVT share [format %.1f [expr {100.0 * $slvt / $all}]]%"
        if {!$swapped} {
            break
        }
    }
    puts "eco_vt: [llength [eco_slew_violators]] pins over the slew limit after the swaps"
}
for {set round 1} {$round <= 4} {incr round} {
    if {![eco_vt_paths setup $setup_margin [expr {$hold_margin + 15}] {R L L SL}]} {
        break
    }
}
for {set round 1} {$round <= 4} {incr round} {
    if {![eco_vt_paths hold $hold_margin [expr {2 * $setup_margin + 20}] {SL L L R}]} {
        break
    }
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $eco_results/6_1_fill.odb
puts "eco_vt: written to $eco_results"
