========
lane_s31
========

Global route of ``lane_s29``'s placement and tree with a derate of its own
for the lane's south-west corner, and the ECO of ``lane_s30h`` routed again
from a new global route with the same settings (``lane_s30h_eco2``).

South-west corner
=================

``lane_s30h`` (15% layer derate) kept 34 detailed-route violations after 21
iterations, 8 of them shorts, nearly all at x 4 to 10 um and y 10 to 27 um,
where the span input registers and the stepper sit beside the west pins.
``lane_s29``, at the platform's 25% on every layer, routed clean. Its first
global route put 32 of its 35 congestion entries in that corner, so the
corner is congested at any derate, and the question is how far the global
router keeps other nets out of it.

``DVE_GRT_REGIONS`` (``flow/pre_grt.tcl``) derates M2 to M4 in the box x 0
to 20 um, y 0 to 36 um. A region's adjustment comes on top of the layer's.
Global route alone, on ``lane_s29``'s tree, 4 threads:

==================  ==========  ===========================  ==========
Region derate       Overflows   Congestion entries in the    Wire (um)
                                corner, of all
==================  ==========  ===========================  ==========
none (lane_s30h)    0           0 of 0                       915,226
12%                 409         193 of 193                   950,742
25%                 967         not counted                  953,089
35%                 1,921       704 of 704                   950,748
==================  ==========  ===========================  ==========

All overflows lie inside the box. The demand there is the corner's own
pins, which no derate moves. The run was stopped after its first global
route at 12%, since the ECO below routes again with the same settings.

ECO of lane_s30h, routed again
==============================

``flow/eco_hold.tcl`` on ``lane_s30h``'s routed database with its extracted
parasitics (commit 3c5d0b6 and the global route of this record):

- Slew by driver size. Each driver of a net with a pin over 290 ps steps up
  its cell family, three rounds at most, 112 steps in all. 19 had no
  larger cell (BUFx24 wire repeaters and two AO32x2), and 67 pins stayed
  over 290 ps in the estimate.
- Setup by sizing, with 5 ps of margin: 295 cells resized.
- Hold: the flow's repair inserted 1 cell and stopped (RSZ-0064). Each
  remaining endpoint then got delay cells at its D or SI pin, or else at
  the latest cell input of its path whose setup keeps twice their delay.
  112 delay cells in two rounds, 25 endpoints mended up the path, bank 3's
  write data among them (ahead of the window's select), and none left.
- Setup by sizing again, the delay cells held: 6 cells.
- Estimate on the routed parasitics: setup +5.0 ps, hold +5.8 ps.

A detailed route after the ECO's incremental global route stopped once on
a pin without access and then started over the whole lane (23,631
violations at 60% of its first iteration), as in the first ECO of
``lane_s30h``. So the ECO now removes every signal wire and routes again
from a new global route (``DVE_ECO_GLOBAL_ROUTE``), which costs only the
global route. That global route, with the 12% region derate, left 441
overflows, all in the south-west box.

The detailed route (12 threads) reached no violation at its 17th iteration,
where ``lane_s30h``'s own route stood at 59 and ended at 34 after 21. Its
first iterations left 44,805, 12,511, 10,962 and 1,099 violations, against
46,442, 17,052, 16,457 and 4,212.

Timing did not hold. The final report of ``lane_s30h_eco2`` (extracted,
before sign-off):

=====================  ==================================================
Figure                 Result
=====================  ==================================================
setup at SS            -310.8 ps, 1,623 endpoints, TNS -87,821.6 ps
hold                   -64.2 ps, 1,634 endpoints
slew misses            433
routing                0 violations
=====================  ==================================================

Routed wire against ``lane_s30h`` (``report_wire_length`` on both final
databases): 794,890 against 776,167 um in all. The register tree's root net
``clknet_0_clk_regs`` took 212.9 um against 80.7, ``clknet_0_clk`` 144.0
against 53.2 and ``clk_trunk1`` 163.7 against 113.1, and hundreds of data
nets 90 to 130 um more. The worst path's launch crosses ``clk_trunk1`` with
a 171 ps edge. The global router, unable to clear the box, detoured the
nets around it as it did at the platform's 25% in ``lane_s29``, so the
region derate is off again and ``lane_s30h_eco2`` is not signed off.

The corner routed clean only where the global router kept other nets out
of it. The walls there are the supply via stacks from the M2 rails up to
each M5 strap pair (at x 9.18 and 9.37 um, every 0.54 um in y), whose M3
and M4 pads sit among the span input registers' pins; at least four of the eight
shorts of ``lane_s30h`` touch them. A change there needs a new floorplan or
placement.

``lane_s30h_eco3`` is the same ECO with the new global route at the flow's
15% and no region derate, and a detailed route of up to 40 iterations. Its
global route left no overflow (1,310,363 of 3,459,316 tracks used). Its
first start (12 threads) routed in 66 minutes, 34.6 GB at the peak:

==========  ====================================================
Iterations  Violations
==========  ====================================================
0 to 3      45,317, 14,955, 14,299, 2,767
4 to 10     1,248, 777, 566, 500, 363, 257, 215
11 to 20    155, 149, 143, 126, 40, 16, 17, 6, 6, 6
21 to 38    4 or 5 to the 29th, then 3 or 4, and 3 at the end
==========  ====================================================

The run then stopped with STA-0341 (incomplete command at end of file)
before it wrote its database, because its script had been changed on disk
while it ran and the tool reads a script as it goes. It was started again
from a copy of the script, with 14 threads, and repeated the first start's
violations iteration by iteration (67 minutes, 3 left after 39 iterations).
The three lie on M2 and M4 at the west edge of the lead FIFO's low macro
(``u_lead/u_ram/u_low/u_macro``, x 26.1 um, y 94 to 117 um), two spacing
markers and one short. The south-west corner routed clean.

The final report (extracted, before sign-off) of ``lane_s30h_eco3``:

=====================  ==================================================
Figure                 Result
=====================  ==================================================
setup at SS            -127.0 ps, 213 endpoints, TNS -2,978.8 ps; worst
                       u_window ``used[0]`` through the select's OR3x1
                       and two BUFx2 (edges of 199 to 232 ps) into bank
                       3's write data
hold                   -28.3 ps, 36 endpoints, worst u_window's entry
                       data into bank 3's write data
slew misses            237, worst 0.458 ns at the select's buffers
routing                3 violations
=====================  ==================================================

The ECO's estimate (setup +5.0 ps, hold +5.8 ps) rested on the routes of
``lane_s30h``. Routed again from new global routes, the select's nets and
the write data took other wires, and the sizing no longer fits them. An ECO
round whose detailed route keeps the unchanged wires would keep its
estimate; this one does not.

Why the ECO's route covers the whole lane: in ``lane_s30h_eco2``'s first
start, the route after the incremental global route stopped on DRT-1231 (a
pin without access, ``u_window/g_entry[6].entry_data[146]``'s SE pin, whose
cell the ECO had not touched) at 20% of its first iteration, although pin
access before it had found an access point for every pin. Both that call
and the one after it assigned tracks to all 397,448 vertical and 300,607
horizontal wires, as the full route of ``lane_s30h_eco3`` did (375,084 and
278,391). As run here, the detailed router routes every net from its
guides whatever wires the database holds, so an ECO's route costs a full
route, and its wires differ from those that the ECO was sized for. An ECO
that changes only cell thresholds needs no route.

Sign-off of lane_s30h_eco3
==========================

``signoff run signoff/dve_lane.toml -D variant=lane_s30h_eco3 -j 12
--record`` (17 minutes), verdict FAIL:

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -127.0 ps at SS (212 of 24,363 endpoints,
                       ``u_window/used[0]`` into bank 3's write data), hold
                       -26.7 ps at FF (32 endpoints, the window's entry data
                       into bank 3's write data), open
electrical             237 slew misses at SS (worst 0.458 ns at the
                       window's select buffers), one capacitance miss
                       (``g_bank[0].u_bank/u_low/hold16003``, 24.19 fF
                       against 23.04 fF), open
routing                3 markers, all at the west edge of the lead FIFO's
                       low macro: open
lvs                    clean; failed only on the pending row
                       ``dve_lane:lvs``, which is removed
drc, ir                pass (IR 0.71% VDD, 0.59% VSS)
clocks                 port skew 41.1 ps at SS within 56.1 ps, clock slew
                       18.7 ps: pass
mutants                26 of 30, 20 of 20 in control logic: pass
gatesim, equiv, rtl    pass
power                  69.2 mW on the workload
=====================  ====================================================

The layout picture is ``lane_s30h_eco3_routed.png``.

Threshold swaps on lane_s30h_eco3
=================================

``flow/eco_vt.tcl`` changes cells only to the same cell of another
threshold, with the same outline and pins, so every wire and the extracted
parasitics of ``lane_s30h_eco3`` stay. Cells on each path short of setup
step to a faster threshold while their hold slack keeps 21 ps, and cells on
each path short of hold to a slower one while their setup slack keeps
30 ps. ``repair_timing -sequence vt_swap`` crashed on this database
(segmentation fault), so the script walks the paths itself. 172 cells went
faster in four rounds and 28 slower; 108 hold endpoints under the 6 ps
margin found no cell left to slow, since their paths share the window's
setup-critical select or are already at the slowest threshold.

``signoff run signoff/dve_lane.toml -D variant=lane_s30h_eco3_vt -j 12
--record`` (17 minutes), verdict FAIL:

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -37.6 ps at SS (13 of 24,363 endpoints,
                       ``u_window/g_entry[7].entry_row[0]`` into bank 3's
                       write data), hold -22.8 ps at FF (28 endpoints, the
                       window's entry data into bank 3's write data), open
electrical             232 slew misses at SS, one capacitance miss, open
routing                the same 3 markers at the lead FIFO's low macro
lvs                    clean; failed only on the pending row
drc, ir, clocks        pass, as for ``lane_s30h_eco3``
mutants                26 of 30, 20 of 20 in control logic: pass
power                  69.2 mW on the workload
=====================  ====================================================

Against ``lane_s30h``: setup -37.6 against -89.4 ps, hold -22.8 against
-14.3 ps, slew misses 232 against 53, routing 3 markers against 34, and
LVS clean against 4 shorts. What remains on timing sits at bank 3's write
data, where the select into it is short of setup and the entry data into
it short of hold, and the slew misses sit on the select's buffers, whose
routed wires are longer than in ``lane_s30h``. Both need cells that change
the placement, so the next round needs an ECO whose route keeps its
estimate.
