# lane partition dve_lane, one layout placed six to eight times in dve
kind = "block"
kit = "asap7"

# planned size: 26,000 cells estimated, corrected to the 73,000 counted at
# RTL freeze (commit 917c7cf); synthesis may reach 1.5 times this
cells = 73000

[limits]
# 3% per rail in all, shared as 1% in the lane and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 53% utilization with the netlist of RTL freeze (34,941 um2),
# with 1% for the rounding of rows and sites
[[goal]]
figure = "die_area_um2"
max = 35300
