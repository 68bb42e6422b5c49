# Hold ECO on a routed level:
#   FLOW_VARIANT=base flow/orfs.sh dve_lane run RUN_SCRIPT=flow/eco_hold.tcl DVE_ECO_VARIANT=base_eco
# Reads the routed, filled database and its extracted SPEF, inserts delay
# cells where hold fails, routes the touched nets again and writes
# 6_1_fill.odb of the ECO's own variant, from which 'do-6_report do-gds'
# finish it. Cells that were placed keep their places.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set eco_results [file join [file dirname $::env(RESULTS_DIR)] $::env(DVE_ECO_VARIANT)]
file mkdir $eco_results

# parasitics of the routed layout, each corner
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    error "eco_hold: no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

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
# Setup first where asked, since its resized cells change hold. It sizes
# cells only: a new buffer's net has no global route to estimate it from,
# and setup repair with buffering stopped with RSZ-0074 (run lane_s13_eco).
if {[info exists ::env(DVE_ECO_SETUP)] && $::env(DVE_ECO_SETUP)} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $::env(DVE_ECO_HOLD_MARGIN) -verbose

# only new and resized cells move
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# wires of every net on a new, moved or resized cell go
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_hold: [dict size $touched] nets to route again"
global_route -end_incremental {*}[expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) ? "-allow_congestion" : ""}]

if {[info exists ::env(DVE_ECO_DRY)] && $::env(DVE_ECO_DRY)} {
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
    puts "eco_hold: stopped before detailed routing"
    exit
}

# detailed route as in the flow
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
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
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
puts "eco_hold: written to $eco_results"
