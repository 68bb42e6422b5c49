export DESIGN_NAME = dve_lane
export DESIGN_NICKNAME = dve_lane
export PLATFORM = asap7

DVE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DVE_FLOW := $(DVE_ROOT)/flow
DVE_LANE := $(DVE_FLOW)/dve_lane
export PLATFORM_DIR = $(DVE_ROOT)/build/platform/asap7

# sources and constraints: the lane's own files, as its design description lists them
DVE_RTL ?= $(addprefix $(DVE_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DVE_ROOT)/designs/dve_lane.json))
export VERILOG_FILES = $(DVE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DVE_FLOW)/sdc/dve_lane.sdc
# ORFS drops SDC_FILE after synthesis, and the checks and the tree step read it again
export DVE_SDC = $(SDC_FILE)

# libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
# Unpacked arrays are read as flip-flops, not memories. As memories, words
# were packed together (the netlist's older[1][2] held the RTL's older[4][2]),
# and sign-off's rtl check paired the registers by name (run lane_s11e).
export SYNTH_SLANG_ARGS = --no-implicit-memories
# the reciprocal's seed tables are still read as ROMs (256 x 24 bits) and map to gates
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export DVE_UTILIZATION = 53
export DVE_ASPECT = 2.0
# The macros stand in one row of five facing pairs along the north edge. Each
# channel holds no cells, only the vertical tracks that take the pins' nets
# out of its south end (202 nets in a bank channel and its buffers). At 8.1 um
# (about 290 tracks after the router's derate) global routing left 892
# overflows at the mouths of three channels (run lane_s4); 10.8 um gives about
# 390. A margin west and east of the row keeps room for the lane's edge
# registers.
export DVE_MACRO_CHANNEL = 10.8
export DVE_MACRO_MARGIN = 10.0
export DVE_MACRO_MOUTH = 5.4
# The row stands one strap pitch east of the middle, which widens the west
# pocket's south side from 21 to 26 um (flow/dve_lane/macros.tcl).
export DVE_MACRO_SHIFT = 5.4
export PRE_FLOORPLAN_TCL = $(DVE_LANE)/floorplan.tcl
export IO_CONSTRAINTS = $(DVE_LANE)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(DVE_LANE)/pins_frozen.tcl
export POST_FLOORPLAN_TCL = $(DVE_FLOW)/scan/swap.tcl
export MACRO_PLACEMENT_TCL = $(DVE_LANE)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# the halo again for the lane's own scripts, which the flow does not pass it to
export DVE_MACRO_HALO = $(MACRO_ROWS_HALO_X)
export PDN_TCL = $(DVE_LANE)/pdn.tcl
export POST_PDN_TCL = $(DVE_FLOW)/checks/supply.tcl
# two strap pitches: a rail fed less often than that hangs on its neighbours
export DVE_RAIL_VIA_GAP = 10.8

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M3

# placement
# The standard cells fill 43% of what the macros leave. At 0.55 the placer
# left the south-east fifth of the lane empty and the rest overflowed at
# global route (run lane_s8); at 0.47 they cover the lane (lane_s10).
export PLACE_DENSITY = 0.47
# port registers and port buffers beside their pins, at most 12 um deep and
# at half density
export PRE_GLOBAL_PLACE_TCL = $(DVE_LANE)/edge_registers.tcl
export DVE_EDGE_SKIP = clk
export DVE_EDGE_DEPTH = 12
export DVE_EDGE_FILL = 0.5
# the fill bus's port cells are set down after global placement
export DVE_EDGE_LATE = fill_*
export DVE_EDGE_MAX_DISTANCE = 15
# clock, chains, index of its first scan_in
export DVE_SCAN_CHAINS = clk 4 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DVE_FLOW)/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DVE_LANE)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(DVE_FLOW)/checks/placed.tcl

# views for the top; placed for now, routed once the lane is
export DVE_VIEW_STAGE ?= 3_place

# clock tree and repair
# A BUFx12 tree, with gated branches held to the levels of the free ones.
# The SRAMs' clock pins join the register tree after it is built.
export PRE_CTS_TCL = $(DVE_FLOW)/pre_cts.tcl
# a clock gate for every 16 sinks within 20 um (width plus height of their box), placed among them
export DVE_GATE_GROUP = 16
export DVE_GATE_CELL = ICGx3_ASAP7_75t_L
export DVE_GATE_SPAN = 20
# Leaf clusters and the groups of clock gates under one buffer are held to
# DVE_CTS_DIAMETER um. The builder's own choice put registers in clusters of
# 10 over up to 50 um and gates in groups of 4 over up to 84 um (run
# lane_s18); one leaf buffer stood 50 um from a register that then took a
# 168 ps edge once routed (run lane_s17_eco).
DVE_CTS_SIZE ?= 12
DVE_CTS_DIAMETER ?= 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
    -sink_clustering_size $(DVE_CTS_SIZE) -sink_clustering_max_diameter $(DVE_CTS_DIAMETER) \
    -macro_clustering_max_diameter $(DVE_CTS_DIAMETER) \
    -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L
export DVE_LEAF_MACRO_PINS = fakeram_256x64/clk
# The lead ram's clock pin lies 28 to 39 um from the nearest register leaf,
# and hung one level up it was clocked 50 ps after the registers that take
# its read (run lane_s12, first tree), so it hangs one level higher.
export DVE_MACRO_TAP = u_lead/* 2
# each SRAM's clock pin under a buffer of its own, beside the pin
export DVE_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
# The window's entry registers, on gated branches, launch the banks' write
# data through a short select, and the SRAMs need 50 ps of hold there. With
# placement parasitics the SRAMs are clocked 53 ps after the entries at FF
# and the wires into the channels look short, so the tree step's hold repair
# put about 800 delay cells on the write data, on the path that the select
# shares, and setup repair at global route stalled behind them (lane_s22,
# -74.6 ps). Routed globally, the same pins keep +239 ps of hold with no
# delay cell at all: their wires run 40 um up the channels behind wire
# repeaters (lane_s24's probe). The tree step leaves their hold to the
# routed layout and the ECO (DVE_HOLD_SKIP_PINS): setup at global route then
# reached -31.9 ps (lane_s25).
export DVE_HOLD_SKIP_PINS = g_bank*/u_macro/wd_in*
# Buffers ahead of the entries' clock gates until that hold slack reaches
# DVE_BRANCH_DELAY_SLACK ps at FF (flow/branch_delay.tcl). Off: the select
# starts at the entries' row registers too, so the later clock cost it
# 108 ps at SS, and setup repair at global route ended at -81.3 ps
# (lane_s24). Set it to u_window/g_entry* to try it again.
export DVE_BRANCH_DELAY =
export DVE_BRANCH_DELAY_PINS = g_bank*/wd_in*
export DVE_BRANCH_DELAY_SLACK = 20
export DVE_BRANCH_DELAY_CELL = BUFx4f_ASAP7_75t_L
export DVE_BRANCH_DELAY_STAGES = 8
# Leaves whose registers are mostly input registers of these ports hang
# DVE_PORT_TAP_LEVELS buffers higher (flow/port_tap.tcl). Off until judged.
export DVE_PORT_TAP ?=
export DVE_PORT_TAP_LEVELS = 1
# The leaves of the input registers on a branch of their own from the
# trunk's end, led DVE_PORT_TREE_LEAD ps ahead of the mean arrival at
# DVE_PORT_TREE_CORNER with placement parasitics (flow/port_tree.tcl). Off:
# its nine stacked buffers do not track the tree between corners. In
# lane_s27 the branch led the mean by 15.9 ps at FF and 15.4 ps at SS with
# placement parasitics; at global route it led by 30 ps at FF and 134 ps at
# SS, and setup repair there stood at -181.9 ps on the span inputs. Set it
# to span_* fill_* miss_* to try it again.
export DVE_PORT_TREE ?=
export DVE_PORT_TREE_GROUP = 6
export DVE_PORT_TREE_CELL = BUFx12f_ASAP7_75t_L
export DVE_PORT_TREE_LEAD ?= 20
export DVE_PORT_TREE_CORNER = fast
# Tree nets above the input registers' leaves with more than
# DVE_PORT_CLONE_GROUP loads are split, each further group under a copy of
# the net's buffer (flow/port_clone.tcl).
export DVE_PORT_CLONE ?= span_* fill_* miss_*
export DVE_PORT_CLONE_GROUP = 6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DVE_FLOW)/post_cts.tcl
export DVE_CLOCK_PIN_BUFFER = BUFx16f_ASAP7_75t_L
# repeaters on the wire from that buffer to the root, every 45 um at most
# (flow/post_cts.tcl)
export DVE_CLOCK_TRUNK_STEP = 45
export HOLD_SLACK_MARGIN = 10
# Hold repair may use the platform's delay cells (HB1 to HB4, barred with every
# *xp* cell). With buffers only it took 11,623 of them, five or so at each
# macro write pin (50 ps of hold) and at the input registers, and they crowded
# the band below the macro row (run lane_s6).
export DVE_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Register-tree nets whose loads see edges over DVE_SPLIT_SLEW ps can be split
# into groups of four, each under a buffer of its own. Off: the split ran
# twice and cascaded, so the fill-data registers had two or three split
# buffers over them and the rest of the free registers none or one, and they
# were clocked 116 ps after the port registers' mean at SS (run
# lane_s17_eco). Compact leaf clusters mend the edges at their cause.
export DVE_SPLIT_SLEW ?=
export DVE_SPLIT_GROUP = 4
export DVE_SPLIT_NETS = register

# routing
# After the tree, the overflow grows with more iterations (runs lane_s5 and
# lane_s6), so global routing stops early and hands its congestion to the
# detailed router, whose iterations are bounded too. The result is a first,
# dirty layout whose violations are counted at sign-off.
export PRE_GLOBAL_ROUTE_TCL = $(DVE_FLOW)/pre_grt.tcl
export DVE_GRT_ADJUSTMENT = 0.15
# Off: with 12% on M2 to M4 in x 0 to 20, y 0 to 36 um, the router left 441
# overflows in that box and detoured the rest around it, the register
# tree's root net among them (212.9 um for 80.7 um), and the lane routed
# clean but missed setup by 310.8 ps (lane_s30h_eco2).
export DVE_GRT_REGIONS =
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20
# Setup and hold repair at global route. Hold repair there reroutes after
# each delay cell, about 1 s an endpoint once the detours were gone (588
# endpoints under the margin in 652 s, 86 left under zero, run lane_s30h),
# and the ECO on the routed layout then has little left to mend.
# Slew is repaired with 20% to spare ahead of detailed routing: the routed
# lane kept 448 slew misses at SS, up to 0.53 ns against 0.32 ns (run
# lane_s17_eco), on nets that met the limit at global route.
export SLEW_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 0
export DVE_GRT_SETUP_ONLY = 0
# Delay cells of the tree step whose output keeps more than 45 ps of hold at
# global route go before setup repair there (flow/hold_trim.tcl): in
# lane_s22's first global route stage 3,631 were in the lane, two of them
# held bank 3's write data 69.4 ps above its hold and 140.7 ps short of its
# setup, and setup repair stalled at -74.6 ps on that path. Off: in the
# flow it removed 819 cells, and setup repair then stalled at -106.4 ps on
# the same banks' write data (lane_s22's second global route stage). Set it
# to 45 to try it again.
export DVE_HOLD_TRIM =
# Branches of the register tree brought to the gated registers' mean arrival
# at global route, less the 24 ps by which global route reads the gates'
# tree later than the extracted layout (72 against 48 ps, run lane_s17).
# Off: with 20 um clusters the gated registers are clocked ahead of the free
# ones at global route (309.4 against 321.5 ps early, run lane_s20), and
# setup repair after the balance's incremental route stopped with EST-0104
# in lane_s19c and lane_s20.
export DVE_TREE_BALANCE_CELL =
export DVE_TREE_BALANCE_TARGET = 24
export DVE_TREE_BALANCE_BRANCH = 300
export DVE_CLOCK_LAYERS = M4-M5
export ENABLE_RESISTANCE_AWARE = 1
# the ECO on the routed lane (flow/eco_hold.tcl): setup by sizing, then hold.
# Its margin is the 4 to 6 ps by which hold inside a block reads worse in
# flat timing across the hierarchy; at 10 ps the ECO found 4,323 endpoints
# and routed 11,725 nets again (run lane_s13_eco).
# Slew repair in the ECO is off: its buffers' nets have no route to be
# estimated from. In lane_s25_eco the estimate put setup at -37.4 ps after
# the slew repair (-103.0 ps before it), and routed, one of its buffers
# (u_window/load_slew16315, on the select's fanout to bank 3) took a
# 1,119 ps edge after 372 ps of wire: setup -565.4 ps in the final report.
export DVE_ECO_DESIGN = 0
# Slew by driver size instead, to 290 ps at every corner: 53 pins kept up
# to 0.475 ns at SS against 0.32 ns after the routed lane's global-route
# slew repair (run lane_s30h).
export DVE_ECO_SLEW_SIZE = 290
export DVE_ECO_SETUP = 1
export DVE_ECO_SETUP_MARGIN = 5
export DVE_ECO_HOLD_MARGIN = 6
# Endpoints that hold repair leaves get delay cells at their own D or SI
# pin (flow/eco_hold.tcl): cell and its delay at FF in ps (the Liberty's
# smallest loads), and the setup slack in multiples of that delay that must
# stay, since these cells are about 1.8 times slower at SS.
export DVE_ECO_PIN_DELAY = HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 15 HB3xp67_ASAP7_75t_L 21 HB4xp67_ASAP7_75t_L 28
export DVE_ECO_PIN_DELAY_SETUP = 2.0
# The ECO routes again the nets of its own new, moved and resized cells and
# those of the cells that abut them (DVE_ECO_ABUT). With its own cells' nets
# alone (DVE_ECO_ABUT = 0, lane_s28_eco: 2,391 cells changed, 4,740 nets)
# the router stopped on pins without access (DRT-1231), started again, and
# ended at 2,453 violations after 20 iterations, 895 of them shorts.
export DVE_ECO_ABUT = 1
# The detailed router routes every net again from its guides, whatever
# wires the database holds. Routed from new global routes (DVE_ECO_GLOBAL_ROUTE,
# lane_s30h_eco3) the nets took other wires, and setup fell from +5.0 ps
# estimated to -127.0 ps. So every signal wire goes and each net keeps its
# guide: only the nets that the incremental global route takes (new, moved
# and resized cells, their neighbours and the nets in violation) get new ones.
export DVE_ECO_REROUTE_ABOVE = 0
export DVE_ECO_GLOBAL_ROUTE = 0
export DVE_ECO_DRC_REGUIDE = 1
# The flow's route of lane_s30h still lost violations slowly at its 20th
# iteration (59, 66, 40, 35, 34), so the ECO's route may go on.
export DVE_ECO_ROUTE_END_ITERATION = 40
# The threshold swaps (flow/eco_vt.tcl) first take slew misses' drivers to a
# faster threshold, with SLVT under 24% of the cells (the limit is 25%).
export DVE_ECO_VT_SLEW = 1
export DVE_ECO_VT_SLVT_MAX = 24
# Scan flops may be sized up in repair. Every flop is swapped to SDFHx1 after
# the floorplan, and with the whole SDF family barred for synthesis a flop
# drove 24.8 fF with a 322 ps edge on the worst path at global route
# (run lane_s12).
export DVE_SIZE_CELLS = SDFH*
# The platform has no antenna diode (GRT-0246), and the antenna step after
# global routing left no routes for the parasitics when congestion was left
# (EST-0005, run lane_s6). Antennas are judged at sign-off.
export SKIP_ANTENNA_REPAIR = 1
