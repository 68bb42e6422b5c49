include = "signoff/dve_lane.limits.toml"
design = "designs/dve_lane.json"
patience = 2

# the flow's variant, as FLOW_VARIANT
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/dve_lane/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dve_lane/$variant/6_final.odb"
gds = "build/flow/results/asap7/dve_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dve_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dve_lane.sdc"]

[[macro]]
name = "fakeram_256x64"

# lane ports: test pins take half the period, and every functional input is
# captured at the edge and every output leaves a register, so the top's spine
# keeps 70% of the period (785 ps), as in the SDC
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.561]
output_ns = [0.0, 0.561]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "span_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lpx_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flip-flop becomes its scan twin after the floorplan, and the chains are stitched after global placement"

# matrix inputs read at reduced precision
[[allow]]
what = "unread_input"
names = ["span_eu[0]", "span_eu[1]", "span_eu[2]", "span_eu[3]", "span_eu[4]", "span_eu[5]",
         "span_ev[0]", "span_ev[1]", "span_ev[2]", "span_ev[3]", "span_ev[4]", "span_ev[5]",
         "span_ew[0]", "span_ew[1]", "span_ew[2]", "span_ew[3]", "span_ew[4]", "span_ew[5]", "span_ew[6]", "span_ew[7]", "span_ew[8]", "span_ew[9]", "span_ew[10]", "span_ew[11]"]
reason = "the derivative step takes the matrix's y column as the reference model does, eu and ev from bit 6 and ew from bit 12, while the span ports carry the full 32-bit entries"
