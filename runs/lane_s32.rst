========
lane_s32
========

ECO of ``lane_s30h_eco3_vt`` routed from the guides that it already had
(``lane_s30h_eco4``), then threshold swaps that keep every wire
(``lane_s30h_eco4_vt``). The RTL is that of ``lane_s29``, as for
``lane_s30h``.

Why the guides stay
===================

The detailed router routes every net again from its guides, whatever
wires the database holds (``lane_s31.rst``). ``lane_s30h_eco3`` took new
global routes for every net, its nets took other wires, and setup fell
from the +5.0 ps that its ECO estimated to -127.0 ps. The database of a
routed lane keeps the global router's guides (82,901 of 82,974 nets in
``lane_s30h_eco3_vt``). So ``flow/eco_hold.tcl`` now removes every signal
wire and leaves each net its guide, and only the nets that the incremental
global route takes get new guides: those of new, moved and resized cells,
of their neighbours, and the nets in violation
(``DVE_ECO_REROUTE_ABOVE = 0``, ``DVE_ECO_GLOBAL_ROUTE = 0``; commit
ea78cd4). A net in violation is taken off one pin and put back, which marks
it for the incremental global route (``DVE_ECO_DRC_REGUIDE``), and its
names may come from an earlier ECO's route report (``DVE_ECO_DRC_REPORT``,
here ``lane_s30h_eco3``'s three markers).

The ECO
=======

``flow/eco_hold.tcl`` on ``lane_s30h_eco3_vt``'s routed database with its
extracted parasitics, 10 threads, from a copy of ``flow/`` at ea78cd4:

- Slew by driver size to 290 ps: 223 steps in three rounds, 22 drivers
  without a larger cell (BUFx24 wire repeaters, an HB4 delay cell, AO22x2,
  AO32x2); 250 pins stayed over 290 ps in the estimate.
- Setup by sizing with 5 ps of margin: 7 endpoints, 19 cells resized.
- Hold: repair reported 1 inserted cell and stopped (RSZ-0064); 108
  endpoints were under the 6 ps margin. The pin delays then added 58 delay cells in three
  rounds, 9 of them placed up the path, and left none.
- Setup by sizing again with the delay cells held: 6 cells.
- Estimate on ``lane_s30h_eco3_vt``'s wires: setup +5.1 ps, hold -14.7 ps.
- 392 cells changed, 690 with their neighbours; 1,688 nets got new global
  routes, and the wires of all 81,348 routed signal nets were removed.

The detailed route (10 threads, 39 iterations, 71 minutes, 33.4 GB at the
peak) followed ``lane_s30h_eco3``'s closely:

==========  ====================================================
Iterations  Violations
==========  ====================================================
0 to 3      45,571, 14,518, 13,297, 2,519
4 to 10     1,092, 711, 600, 479, 444, 358, 230
11 to 20    105, 57, 52, 43, 43, 8, 8, 6, 4, 4
21 to 38    3 (5 at the 25th) to the 30th, then 2 to the end
==========  ====================================================

The two markers lie at the west edge of the lead FIFO's low macro
(``u_lead/u_ram/u_low/u_macro``, x 26.1 um) as before, on other nets: an
M2 spacing marker of ``g_bank[0].u_bank/u_high/net8937`` at y 113.3 um and
an M4 spacing marker of ``g_bank[3].u_bank/u_low/net8511`` at y 94.8 um.
New guides for the three nets of ``lane_s30h_eco3``'s markers moved the
markers to their neighbours, so the cause is the room beside the macro's
pins, not those nets.

Final report of ``lane_s30h_eco4`` (extracted): setup -77.2 ps at SS (TNS
-472.1 ps), hold -17.9 ps. The worst path runs from the port ``span_valid``
through its buffers and an AO21x1 into the delay cell that the ECO put at
``span_du_q[24]``'s D pin. The delay cell stands 1.5 um from the west
edge, 10 um from the AO21x1, but the net between them took 59.6 um of wire
(M3 36.3 um), where it had taken 6.0 um to the register alone in
``lane_s30h_eco3_vt``. That is the south-west corner, where the supply via
stacks under the M5 straps stand among the span input registers' pins
(``lane_s31.rst``): a net that the ECO changes there routes around them.

Threshold swaps
===============

``flow/eco_vt.tcl`` on ``lane_s30h_eco4`` (commit 8e6383b): the drivers of
nets with a pin over the slew limit first step to a faster threshold while
the hold slack at their output keeps 21 ps and SLVT stays under 24% of the
cells. 16 drivers swapped (134 pins over the limit, 129 after), SLVT
17.8%. Setup then swapped 42 cells in three rounds, hold 3 cells in two.
Estimate on the unchanged wires: setup -43.3 ps (TNS -181.2 ps), hold
-17.9 ps.

A probe that let the hold walk step the path's launching register too
(``lane_s30h_eco4_vt2``, on ``lane_s30h_eco4``, not kept) swapped no
register and left hold at -17.9 ps. Why no cell on that path, the
register included, keeps the 30 ps of setup that a slower cell must leave
was not looked into.

Sign-off of lane_s30h_eco4_vt
=============================

``signoff run signoff/dve_lane.toml -D variant=lane_s30h_eco4_vt -j 10
--record`` (16 minutes), verdict OPEN (routing, slack and electrical, each
on its pending row):

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -41.9 ps at SS (18 of 24,363 endpoints, 179.8
                       ps in all, ``span_valid`` into ``span_du_q[24]``);
                       hold -17.9 ps at FF and -0.3 ps at TT at one
                       endpoint (``u_window/g_entry[1].entry_data[172]``
                       into bank 3's ``wd_in[44]``), both modes: open
electrical             98 slew misses at SS (104 at TT, 122 at FF), worst
                       0.431 ns at the window's select buffers
                       (``u_window/place9307``) against 0.32 ns; one
                       capacitance miss (``g_bank[0].u_bank/u_low/hold16003``,
                       23.56 fF against 23.04 fF): open
routing                2 markers at the west edge of the lead FIFO's low
                       macro, no short: open
lvs, drc               pass
ir                     pass (VDD 0.71%)
clocks                 port skew 42.3 ps at SS within 56.1 ps, clock slew
                       18.0 ps at TT: pass
mutants                26 of 30, 20 of 20 in control logic: pass
gatesim, equiv, rtl    pass
power                  69.2 mW on the workload
=====================  ====================================================

Against ``lane_s30h_eco3_vt``: setup -41.9 against -37.6 ps (18 against 13
endpoints), hold -17.9 ps at one endpoint against -22.8 ps at 28, slew
misses 98 against 232, routing 2 markers against 3. ``lane_s30h_eco4_vt``
is the lane of the README from here. Its LEF is the same as
``lane_s30h_eco3_vt``'s, byte for byte, so a top placed against either
takes it.

The layout picture is ``lane_s30h_eco4_vt_routed.png``.

What it shows
=============

With the guides kept, the route followed ``lane_s30h_eco3``'s iteration by
iteration, and bank 3's write data, where ``lane_s30h_eco3_vt`` missed
setup, is not among the five worst paths of the sign-off report. After
``span_du_q[24]`` come the tag unit's ``prior_valid[0]`` into its slot key
gates and ``row_pending[165]`` (-14.6 ps to -11.5 ps). What the ECO changed in the south-west corner routed
around the via stacks there, and gave the new worst paths. Each ECO round
costs a full detailed route (70 minutes here), and its changes in that
corner come back with wires longer than any estimate. The corner needs a
placement change, for example room kept free around the via stacks beside
the span input registers, and then a new route; the marker beside the lead
FIFO's macro needs the same kind of room at its pins.
