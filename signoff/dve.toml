include = "signoff/dve.limits.toml"
design = "designs/dve.json"
# six routed lanes in one flat layout
patience = 4

[[mode]]
name = "func"
sdc = ["flow/sdc/dve.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dve.sdc"]

[[macro]]
name = "fakeram_256x64"

# the flow's variant of the top, and the folder of the lane's views
[vars]
variant = "base"
lane_views = "build/flow/results/asap7/dve_lane/base"

[files]
synth = "build/flow/results/asap7/dve/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dve/$variant/6_final.odb"
gds = "build/flow/results/asap7/dve/$variant/6_final.gds"

[[macro]]
name = "dve_lane"
lef = "$lane_views/dve_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/dve_lane_slow.lib", typical = "$lane_views/dve_lane_typ.lib", fast = "$lane_views/dve_lane_fast.lib" }

# ports that the specification gives no budget: clocks, resets, status and
# scan in func, and every port in shift, held to the tightest locked budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the context stores a level count of 1 to 8 (Guernsey-DVE interface
# specification, section Register map), so the
# front's clamp for 0 and for more than 8 levels cannot be reached
[[coverage.exclude]]
module = "dve_pixel_front"
text = ["size_last_level <= span_levels == 4'd0"]
reason = "span_levels comes from the context's level count, which is stored only within 1 to 8"

# fixed AXI fields and unused command bits (Guernsey-DVE interface
# specification, sections Top ports and Raster commands)
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_arlen[0]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_arsize", "m_axi_arburst"]
reason = "every burst starts on a 64-byte texel row, is two or four beats long (arlen 1 or 3), 32 bytes a beat (arsize 5) and incrementing (arburst INCR), as the interface specifies"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "only SLVERR and DECERR (rresp[1] set) mark a failed beat; EXOKAY cannot come back, since the engine issues no exclusive read"

[[allow]]
what = "unread_input"
names = ["rc_data[32]", "rc_data[33]", "rc_data[34]", "rc_data[35]", "rc_data[36]", "rc_data[37]", "rc_data[38]", "rc_data[39]",
         "rc_data[40]", "rc_data[41]", "rc_data[42]", "rc_data[43]", "rc_data[44]", "rc_data[45]", "rc_data[46]", "rc_data[47]",
         "rc_data[58]", "rc_data[59]"]
reason = "no command uses command-word bits 47 to 32 or 59 and 58, and the interface says that bits a command does not use are ignored"

# scan
# The stitch also moves each lane's scan_in pins from the ports to lock-up
# latches. They are held in both netlists, since a lane reads them only
# while scan_en is high (the lane's own equivalence holds scan_en low).
[[inserted]]
hold = { scan_en = 0, "dve_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flip-flop becomes its scan twin after the floorplan, and the chains, each lane chain between spine flops and lock-up latches, are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a chain enters and leaves a lane, transparent while clk is low, so that shift hold between the spine's clock tree and each lane's own tree does not rest on the skew between them"

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.meta"]
reason = "main reset, released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_fabric_reset.meta"]
reason = "fabric reset, released through its synchroniser"

[[crossing]]
scheme = "other"
from = ["aresetn"]
reason = "the pin forces arvalid and rready low at once, as AXI asks, through one AND gate into each of the two output ports and reaches no register but the first stage of u_fabric_reset: the fabric side counts its handshakes from the registers ahead of those gates, and the FIFO pointers take no reset of their own domain but are cleared through the reset bridge's request and acknowledge while the other side is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.read_gray", "u_request_fifo.write_gray", "u_request_fifo.write_bin[4]",
        "u_return_fifo.read_gray", "u_return_fifo.write_gray", "u_return_fifo.write_bin[3]",
        "u_reset_bridge.acknowledge", "u_reset_bridge.alarm", "u_reset_bridge.state[0]"]
reason = "Gray pointers of the two FIFOs (synthesis merges the top bit of each binary count with the Gray one) and the reset bridge's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].word", "u_return_fifo.g_entry[*].word"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"
