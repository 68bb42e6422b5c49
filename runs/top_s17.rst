========
top_s17
========

The top of the RTL of commit aa0246f, with the reset bridge's mend of
commit e1a5abe and before line setup's home lane (5d79c71), from synthesis against ``lane_s30h_eco3_vt``'s routed views
(LEF and one Liberty view a corner, each written in a session of its own),
at the flow's 15% layer derate (commit aa0246f's flow). ``top_s17h`` is
its global route with hold mended before the detailed route.

Synthesis to global route
=========================

``top_s17``, 4 threads:

=====================  ========  ==============
Step                   Minutes   Peak memory
=====================  ========  ==============
synthesis              1.7       0.4 GB
floorplan              1.1       1.0 GB
global placement       3.3       1.5 GB
repair after placing   2.4       1.2 GB
detailed placement     4.9       4.3 GB
clock tree             9.9       3.0 GB
global route           27.8      5.5 GB
=====================  ========  ==============

Global route left no overflow (15.65% of the tracks used, M3 38.2% the
most), against 10 in ``top_s16``. Setup repair after it ended at +1.06 ps
(TNS 0); design area 228,188 um2, 83% of the core's free area. Hold is not
repaired by the flow at the top (``HOLD_SLACK_MARGIN = -1000``).

Hold on the global route's parasitics (a probe of OpenSTA on
``5_1_grt.odb``, every corner loaded): 7,429 endpoints short at FF, worst
-181.8 ps, TNS -165.1 ns. By start and end:

=================================================  ==========  ==========
Paths                                              Endpoints   Worst (ps)
=================================================  ==========  ==========
``m_axi_rdata`` into the return FIFO               1,395       -15.5
outstanding table into itself                      1,085       -64.2
arbiter's request into the request FIFO            494 + 112   -39.9
context matrix words into the active matrix        433         -52.9
lanes' ``lpx_data`` into the pixel merge           369         -175.1
decoder into its queue                             246 + 225   -53.9
span spine's payload into itself                   228         -67.1
=================================================  ==========  ==========

Registers into registers of the same unit miss by 40 to 70 ps; the probe
did not split those endpoints into data and scan inputs, and the flow's SDC
leaves the scan enable free, so the chains' short paths count among them.
The lanes' pixel outputs miss by up to 175 ps into the merge.

Hold at global route (top_s17h)
===============================

A hold ECO after the detailed route routes every net again (``runs/lane_s32.rst``),
so hold is now repaired on the global route, before the one detailed
route: ``flow/grt_hold.tcl`` (commit 847c7c2) with the HB delay cells, a
hold margin of 10 ps and setup kept at 0 ps, then detailed placement and
an incremental global route. 4 threads, 50 minutes.

- 11,815 endpoints under the 10 ps margin at its start.
- 8,653 HB delay cells in the routed database, where ``top_s17`` had none
  (the global route's legalization counted 96,675 cells, the repair's
  105,381); the
  tool's own summary line gave 1,760 hold buffers, which does not match
  that count. Repair stopped with RSZ-0064 where setup would have gone
  below 0 ps.
- Legalization moved cells 0.3 um on average, 15.4 um at most (HPWL +2%).
- After it, on the new global routes: hold -121.9 ps (TNS -10.1 ns, against
  -165.1 ns), setup -18.8 ps (TNS -0.28 ns). The worst hold endpoint is a
  scan lock-up latch (``scan_lockup_exit_18``).

Detailed route of top_s17h
==========================

The flow's detailed route (14 threads, 20 iterations, 2 hours 5 minutes,
47.4 GB at the peak; the machine has 47 GB, and only a four-minute
threshold-swap probe of the lane ran beside it, early in its first
iteration):

==========  ====================================================
Iterations  Violations
==========  ====================================================
0 to 4      99,504, 29,265, 24,086, 7,622, 5,110
5 to 9      4,413, 3,954, 3,469, 3,177, 2,220
10 to 14    1,021, 718, 407, 257, 126
15 to 19    54, 45, 48, 38, 37
==========  ====================================================

The 37 left are 33 spacing markers on M2 and M3, 3 shorts and one V4 cut
spacing. 36 of them lie at x 41.5 to 53 um, beside the lanes' west edge
(x 52.1 um), where the spine's span, payload and fill buses meet the lanes'
pins: 14 at y 310 to 370 um (lane 2), 21 at y 580 to 620 um (lane 4) and
one at lane 0; the 37th is at x 314.8 um. 7 of the 37 touch a lane itself (for example ``fill_data[85]``
at lane 2 and ``lane_payload[1655]`` at lane 4), the rest are between
nets. At iteration 5, 4,283 of the 4,413 lay in the same band of x, most
at y 320 to 340 um and 580 to 630 um.

Final report (``do-finish``, against ``lane_s30h_eco4_vt``'s views, whose
LEF is the same as ``lane_s30h_eco3_vt``'s):

=====================  ==================================================
Figure                 Result
=====================  ==================================================
setup                  -363.0 ps, TNS -19.1 ns; the worst path runs from
                       the fill return's ``fill_slot[26]`` through an
                       INVx4 that drives 101 fF into lane 5's
                       ``fill_slot[1]``, with a 2.9 ns edge after 961 ps
                       of wire; at global route, setup was -18.8 ps
hold                   -73.1 ps on the report's worst path (into the span
                       spine's ``valid_q[0]``)
slew misses            851; capacitance misses 15
=====================  ==================================================

The final report's figures are the flow's; sign-off's own timing, each
corner with its own parasitics, is below.

Layout checks of top_s17h
=========================

``signoff run signoff/dve.toml -D variant=top_s17h -D
lane_views=build/flow/results/asap7/dve_lane/lane_s30h_eco4_vt -j 6 --only
placement,grid,routing,parasitics,corners,slack,clocks,electrical,ir``
(20 minutes; not a sign-off and not recorded; DRC, LVS and the checks that
``make test`` runs were left out for time):

=====================  ====================================================
Check                  Result
=====================  ====================================================
placement, grid,       pass
parasitics, corners
slack                  setup -363.0 ps at SS (442 of 51,614 endpoints, TNS
                       -19.1 ns), -183.9 ps at TT, -85.5 ps at FF, all on
                       ``fill_slot[26]`` into lane 5; hold -71.9 ps at FF in
                       func (588 endpoints, ``scan_in[0]`` into the span
                       spine's scan input) and -76.1 ps in shift (591, lane
                       2's ``scan_out[2]`` into a lock-up latch): open
electrical             849 slew misses at SS (worst 0.573 ns in the pixel
                       merge), 15 capacitance misses (194.4 fF against
                       184.3 fF in the fill return): open
clocks                 port skew 103.8 ps at SS against 56.1 ps (94 of 311
                       port registers, the pixel merge's outputs), clock
                       slew 99.9 ps at TT against 60 ps at 4 pins in the span
                       spine: open
ir                     VSS 2.07% (14.5 mV, at lane 3), VDD 2.05% (14.4 mV,
                       at lane 0), against 2%: open
routing                3 shorts (``lane_payload[1838]`` to ``span_dv[30]`` on
                       M3, and VSS to two ``lane_payload`` nets on M4, all at
                       x 47 to 49 um, y 608 to 612 um); its rule check was
                       killed for lack of memory (openroad exit -9) while
                       flat timing ran beside it; run again alone
                       (``--only routing -j 1``), it was still checking
                       its strips at the end of the session: open
=====================  ====================================================

Against ``top_s6`` (earlier RTL and grid, routed without repair): hold
-76.1 against -304.5 ps, slew misses 849 against 3,139, VSS drop 2.07%
against 27.8%, and 37 router violations against 521; setup -363.0 against
-446.3 ps.
