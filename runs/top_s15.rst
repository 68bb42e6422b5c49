========
top_s15
========

The top from the RTL of this layout pass (commit 06921d6: the command
path's bypass after a LINE_START, the lane choice by folded tile column,
the withdrawal of waiting row requests and the crossing FIFOs cleared
through the reset round), against ``lane_s29``'s views after its clock
tree (``4_cts``, written one corner a session). Synthesis through global
route on four threads took 68 minutes (synthesis 2, floorplan 2, placement
14, tree 10, global route 38).

Floorplan: six lanes of 262.71 x 132.84 um, spines of 51.03 and 8.10 um,
core 321.84 x 851.04 um (1:2.64). The lane is 0.43 um narrower than
``lane_s25``'s, and the spine took the difference.

Global route: 70 overflows (M6 33, M4 15, M2 10), against 32 in
``top_s14``. Setup -99.8 ps in the stage's report (TNS -0.17 ns), from
``m_axi_rvalid`` into the clock-gating check of the return FIFO's entry
gates (``u_return_fifo/g_entry[0].u_gate``), a path of the fabric side's
push, which the crossing mend now takes from the ready register and the
beat's valid. Setup repair itself ended at +0.6 ps on the fill data into
lane 5. Hold is left to the
ECO (6,776 endpoints); the worst, -153.8 ps at FF, runs from a lane's pixel
output into the pixel merge, whose capture clock passes a chain of the
tree's delay buffers.

The top was not routed in detail. Its detailed route needs about 43.5 GB
and the lane's ECO and sign-off held the machine until the end of the
session. The lane views that it was placed against are those of the
clock tree, not of the routed lane.
