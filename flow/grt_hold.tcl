# Hold repair at global route, before the detailed route:
#   FLOW_VARIANT=base flow/orfs.sh dve run RUN_SCRIPT=flow/grt_hold.tcl DVE_ECO_VARIANT=base_h
# Reads the globally routed database, inserts delay cells where hold fails
# on the global route's parasitics, keeps setup with DVE_GRT_HOLD_SETUP_MARGIN,
# legalizes, routes the changed nets globally again and writes 5_1_grt.odb
# and .sdc of its own variant, from which the flow's route targets go on.
# The detailed router routes every net from its guides, so hold mended
# after it costs a whole route again, and mended before it costs none.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set results [file join [file dirname $::env(RESULTS_DIR)] $::env(DVE_ECO_VARIANT)]
file mkdir $results

estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1

foreach cell $::env(DVE_HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(DVE_GRT_HOLD_MARGIN) \
    -setup_margin $::env(DVE_GRT_HOLD_SETUP_MARGIN) \
    -max_buffer_percent $::env(DVE_GRT_HOLD_MAX_PERCENT) -verbose
detailed_placement
check_placement -verbose
set grt_args [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) ? "-allow_congestion" : ""}]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_hold_congestion.rpt {*}$grt_args

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $results/5_1_grt.odb
write_sdc -no_timestamp $results/5_1_grt.sdc
puts "grt_hold: written to $results"
