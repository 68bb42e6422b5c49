# modes: func and shift come from sign-off; the flow reads this file with
# no mode set and leaves scan_en and test_mode free, so shift paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "dve_lane.sdc: unknown mode $mode"
}

# main clock
set clk_period 1122.0
if {$mode eq "shift"} {
    set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$mode eq "func"} {
    # scan and test logic held off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # clock gates follow their enables in functional mode
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # every flop shifts
    set_case_analysis 1 [get_ports scan_en]
    # every clock gate open while shifting
    set_case_analysis 1 [get_ports test_mode]
}

# environment
# views for the top are written without drivers and loads, since the top's own cells drive the pins
if {![info exists ::env(DVE_SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 10 [all_outputs]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the texel and lead macros have only a typical view, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every lane input is captured by a register at the west edge and every output
# leaves from a register, so the top's spine register, its wiring and its buffers
# get 70% of the period and the lane keeps 30% for its edge register (785 and
# 337 ps at 1122 ps). The minimum of 0 ps holds the edge registers against any
# skew between the top's tree and the lane's.
set lane_edge [expr {0.7 * $clk_period}]

# span bus and reset
set span_inputs [get_ports {rst_n span_*}]
set_input_delay {*}$outside -max $lane_edge $span_inputs
set_input_delay {*}$outside -min 0 $span_inputs

# fill bus
set fill_inputs [get_ports {fill_valid fill_slot* fill_row* fill_half fill_error fill_data* fill_cancel}]
set_input_delay {*}$outside -max $lane_edge $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max $lane_edge [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# row requests
set_input_delay {*}$outside -max $lane_edge [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]
set miss_outputs [get_ports {miss_valid miss_slot* miss_ctx* miss_frame miss_level* miss_tile_x* miss_row* miss_two}]
set_output_delay {*}$outside -max $lane_edge $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs

# pixels
set pixel_outputs [get_ports {lpx_valid lpx_data* lpx_late*}]
set_output_delay {*}$outside -max $lane_edge $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# scan
# Chains run from the south pins straight to a head or from a tail, and the
# tester's own timing is not known yet, so each side takes half the period.
set scan_edge [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $scan_edge [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_edge [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_edge [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
    # flow only: scan_en and test_mode are static in both sign-off modes and
    # change only between test phases, so the flow repairs their hold alone
    # and spends nothing on their trees at the functional period
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
