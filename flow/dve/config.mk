export DESIGN_NAME = dve
export DESIGN_NICKNAME = dve
export PLATFORM = asap7

DVE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DVE_FLOW := $(DVE_ROOT)/flow
DVE_TOP := $(DVE_FLOW)/dve
export PLATFORM_DIR = $(DVE_ROOT)/build/platform/asap7

# sources and constraints
# The lanes are hardened: their Liberty view stands for dve_lane in synthesis.
DVE_RTL ?= $(filter-out %/dve_lane.sv,$(sort $(wildcard $(DVE_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(DVE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DVE_FLOW)/sdc/dve.sdc
export DVE_SDC = $(SDC_FILE)
# asynchronous at the pins: bounded by set_max_delay, with no input delay
export DVE_ASYNC_INPUTS = rst_n aresetn

# The lanes as hardened macros, from the lane's own run of the same variant.
# The netlist alone needs only a timing view, which the lane's floorplan gives.
export DVE_LANES = 6
# The routed lane after its hold ECO.
DVE_LANE_VIEWS ?= $(DVE_ROOT)/build/flow/results/asap7/dve_lane/$(FLOW_VARIANT)_eco
export ADDITIONAL_LEFS = $(DVE_LANE_VIEWS)/dve_lane.lef
export ADDITIONAL_LIBS = $(DVE_LANE_VIEWS)/dve_lane_typ.lib
DVE_LANE_GDS ?= $(DVE_LANE_VIEWS)/6_final.gds
export ADDITIONAL_GDS = $(DVE_LANE_GDS)

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DVE_LANE_VIEWS)/dve_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DVE_LANE_VIEWS)/dve_lane_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(DVE_LANE_VIEWS)/dve_lane_typ.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
# the arrays that synthesis infers (queues, FIFO words, context registers)
# are small and map to flops and gates
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
# The lanes stack upright with a channel between each two, and the spines
# west and east of the stack share what the lanes leave of the width. At
# 3:1 the west spine was 21 um wide, and line setup's carry-save trees and
# the fill arbiter spread along it missed by 442 ps; at 2.7 it is about
# 50 um and they cluster.
export DVE_ASPECT = 2.7
export DVE_LANE_CHANNEL = 10.8
export DVE_MIN_SPINE = 8.1
export PRE_FLOORPLAN_TCL = $(DVE_TOP)/floorplan.tcl
export IO_CONSTRAINTS = $(DVE_TOP)/pins.tcl
export POST_FLOORPLAN_TCL = $(DVE_FLOW)/scan/swap.tcl
export MACRO_PLACEMENT_TCL = $(DVE_TOP)/macros.tcl
export DVE_SPINE_TCL = $(DVE_TOP)/spine.tcl
# Regions of the spine's units are sized for half of their area to be cells.
# A strip as wide as a span pair fence is left between them and the fences
# for the buses to the far lanes.
export DVE_SPINE_UTILIZATION = 0.50
export DVE_SPINE_CORRIDOR = 5.4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DVE_TOP)/pdn.tcl
# rows of cuts in a via stack from M8 down to M5
export DVE_STACK_ROWS = 6
export POST_PDN_TCL = $(DVE_FLOW)/checks/supply.tcl
# two strap pitches: a rail fed less often than that hangs on its neighbours
export DVE_RAIL_VIA_GAP = 10.8

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.60
# Global placement is not timing-driven. Its repair keeps or removes buffers
# by slack, and slack at the lane pins comes from the lanes' views: against
# two lane views with the same pins and outline, one buffer differed at the
# first timing-driven pass and the placed top then differed by 247 ps (runs
# top_s8c and top_s8d). The spine's regions keep the units together instead.
export GPL_TIMING_DRIVEN = 0
# Nor is it routability-driven. With the outstanding table in lane bands
# the placer's congestion estimate kept falling (2.10 to 1.20), so its
# inflation loop ran seven rounds where top_s10's (2.24) stopped after one.
# The cells outside the regions then restarted from the loop's snapshot at
# an overflow of 0.79 and had not converged after 2,700 iterations, at 3.5
# times top_s10's wirelength (first attempt of top_s11).
export GPL_ROUTABILITY_DRIVEN = 0
# clock, chains, index of its first scan_in, and the flops of one lane chain
# (11,270 a lane in four chains). Every lane chain gets spine flops before
# and after it, so that all chains on clk are about 3,370 flops long.
export DVE_SCAN_CHAINS = clk $(shell expr 4 \* $(DVE_LANES) + 2) 0 2818 aclk 1 $(shell expr 4 \* $(DVE_LANES) + 2)
export DVE_SYNC_FIRST = */meta*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DVE_FLOW)/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DVE_TOP)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(DVE_FLOW)/checks/placed.tcl
# Repair puts buffers on the long spine nets right over the lanes; the
# nearest free row can be a spine or channel more than 27 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# clock tree and repair
# The lanes' views carry their own tree's insertion delay (clock tree path
# arcs), and the tree builder clocks each lane's pin that much ahead of the
# spines' registers. Port budgets follow the built tree, so the SDC is read
# again before repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(DVE_FLOW)/pre_cts.tcl
# A gate drove its registers through a tree of its own and was clocked
# ahead of the registers that drive its enable: the return FIFO's enables
# missed by 225.6 ps after the tree (top_s6), the merge window's by 113.4 ps
# (top_s8b). As in the lane, a clone for every 16 registers stands among them.
export DVE_GATE_GROUP = 16
export DVE_GATE_CELL = ICGx3_ASAP7_75t_L
# A gate is also cloned while its registers spread over more than 20 um
# (width plus height), as in the lane: the tree builder put three buffers
# under each six-register lane gate of the outstanding table, whose
# registers lay over 130 um, and those trees gave 352 of the 394 clock nets
# across the congested band at y = 180 um (top_s10).
export DVE_GATE_SPAN = 20
# The gates' nets get no tree of their own. The builder put a buffer and two
# more below it under each gate, 1,171 BUFx12f among the context unit's 409
# gates at the core's west edge, which took that corner from 57% of its area
# placed to 87% after the tree (top_s19e) and 95% after hold repair, where
# the router did not converge (top_s18mh). Each gate now drives its
# registers as a leaf buffer would. The corner then holds 66% after the
# tree, and hold at the tree's end goes from -377.7 ps (TNS -256.1 ns) to
# -234.6 ps (TNS -162.8 ns) with setup at -59.0 ps against -61.4 ps
# (top_s19i against top_s19e, placement-estimated wires).
export DVE_GATE_LEAF = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DVE_FLOW)/post_cts.tcl
export DVE_CLOCK_PIN_BUFFER = BUFx16f_ASAP7_75t_L
export DVE_SIZE_CELLS = SDFH*
# Hold is left to the ECO on the routed top: after the tree, hold repair
# found 13,385 endpoints (worst -428.5 ps, from the lanes into the pixel
# merge) and had not ended after about 180 passes (top_s8b).
export HOLD_SLACK_MARGIN = -1000
# delay cells for hold repair, as in the lane (17,579 buffers with buffers only, run top_s5)
export DVE_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# final report: the platform gives M8 and M9 no resistance (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(DVE_TOP)/final_report.tcl

# routing
# Setup repair at global route, on its own, as in the lane; hold is mended
# by the ECO on the routed layout.
export SKIP_INCREMENTAL_REPAIR = 0
export DVE_GRT_SETUP_ONLY = 1
# Electrical repair on the global route with 20% slew and capacitance
# margins (flow/pre_grt.tcl): 738 slew misses found where 408 were without
# them, 821 buffers in 511 nets against 574 in 358 (top_s18m against top_s18).
export DVE_GRT_SLEW_MARGIN = 20
export DVE_GRT_CAP_MARGIN = 20
# The platform has no antenna diode (GRT-0246), and the antenna step after
# global routing left no routes for the parasitics when congestion was left
# (EST-0005, run lane_s6). Antennas are judged at sign-off.
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(DVE_FLOW)/pre_grt.tcl
# at the platform's 25%, 70 overflows (top_s15); at 15%, 10 (its probe)
export DVE_GRT_ADJUSTMENT = 0.15
export GLOBAL_ROUTE_ARGS = -congestion_iterations 3 -congestion_report_iter_step 3 -allow_congestion -verbose
# With the spine designed, global routing leaves under 200 overflows
# (top_s8b) where top_s6 left 15,983, so the detailed router gets the
# lane's 20 iterations.
export DETAILED_ROUTE_END_ITERATION = 20
# Hold repair at global route (flow/grt_hold.tcl), so that the one detailed
# route takes the delay cells: top_s17 found 7,429 hold endpoints at FF
# there, worst -181.8 ps from the lanes' pixel outputs into the pixel merge.
export DVE_GRT_HOLD_MARGIN = 10
export DVE_GRT_HOLD_SETUP_MARGIN = 0
export DVE_GRT_HOLD_MAX_PERCENT = 20
# the ECO on the routed top (flow/eco_hold.tcl): setup, then hold
export DVE_ECO_SETUP = 1
export DVE_ECO_HOLD_MARGIN = 10
