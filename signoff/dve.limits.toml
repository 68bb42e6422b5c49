# engine top dve, with its lanes as hardened macros
kind = "block"
kit = "asap7"

# planned size of its own: 15,000 cells estimated, corrected to the 72,000
# counted at RTL freeze (commit 917c7cf); synthesis may reach 1.5 times this
cells = 72000

[limits]
# 3% per rail in all, shared as 1% in the lane and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.122
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "px_*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained workload at one beat a cycle: three pixels a cycle at 891 MHz
[[goal]]
figure = "bench_sustained_mpix_per_s"
min = 2670

# every beat leaves exactly 384 main cycles after its command
[[goal]]
figure = "bench_min_latency_cycles"
min = 384

[[goal]]
figure = "bench_max_latency_cycles"
max = 384

# outline of six lanes, five channels and the spines at RTL freeze
# (276,391 um2), with 2% for channels of up to 12 um
[[goal]]
figure = "die_area_um2"
max = 282000
