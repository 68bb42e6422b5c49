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
