========
lane_s27
========

Two trials on the input registers' clock, both from ``lane_s25``'s
placement (``lane_s24``'s synthesis and placement, 78,653 cells), and the
route of the second (``lane_s28``). The aim: clock the input registers at
the mean arrival that their budgets count from, so that their hold needs
no delay cells that then cost their setup. Routed, they were clocked up to
64.9 ps after the mean at SS and 59.6 ps after it at FF
(``lane_s25_eco2``), hold was -42.8 ps at FF and setup -93.2 ps at SS on
the same inputs.

A probe of the routed ``lane_s25_eco2`` (flow's SPEF) placed the 631 input
registers on 60 leaf buffers under four level-5 nets of the register tree,
along the west edge: ``clknet_5_1_0`` (23 loads, the south-west, inputs up
to 46.8 ps after the mean at FF), ``5_0_0`` (19), ``5_11_0`` (16) and
``5_10_0`` (16). With placement parasitics the same registers read 4.6 to
31.4 ps after the mean at FF (``lane_s25``'s tree database), so routing
added 20 to 30 ps to the west edge's lateness. The east edge's output
registers were 25 to 29 ps ahead of the mean at FF.

lane_s27: a branch of stacked buffers
=====================================

Commit 1571b5c, ``flow/port_tree.tcl``. The 56 leaf buffers whose
registers are mostly input registers (661 registers, 631 on inputs) left
the register tree for a tree of their own (16, 4 and 1 buffers), fed from
the trunk's end through buffers stacked in front until, with placement
parasitics, the branch led the mean by 20 ps at FF. Nine buffers went in
front. The tree step took 7 min 12 s on 8 threads and its hold repair put
2,349 delay cells into the lane (``lane_s25``: 2,818); 623 of them still
at the input buffers.

The lead that the step printed (15.9 ps at FF, 15.4 ps at SS) was measured
over the few moved registers whose names have no brackets: the timer's
names and the database's differ in their escapes. That was found after the
run and is fixed in the script, which is switched off.

Global route (10 threads) left 45 overflows (M4 43, M2 2), at the edges of
bank 0's west SRAM (x 79.2 and 84.4 um, y 72 to 90 um), where ``lane_s25``
had 25. Setup repair there stood at -181.9 ps on ``span_dv_q[11]`` with
1,657 endpoints after 2,480 moves, and the run was stopped.

A probe of the stage's database before repair, with global-route
parasitics, timed ``span_valid`` into ``span_dv_q[11]``: the register is
clocked at 304.2 ps at SS against the reference pin's 438.7 ps, 134.5 ps
ahead of it, and at 216.5 against 247.1 ps at FF, 30.6 ps ahead. Each
stacked buffer adds 15 ps at SS and 10.5 ps at FF; the register tree's
wire-loaded levels scale 1.78 times from FF to SS. A branch of stacked
buffers cannot follow the tree at both corners, and setup on the span
inputs failed by 76.2 ps on that path alone, with +80.0 ps of hold left.

lane_s28: lighter nets over the input leaves
============================================

Commit 55f32be, ``flow/port_clone.tcl``. The four level-5 nets were split
into groups of at most six loads, each further group under a copy of the
net's buffer fed from the same level-3 net: 12 copies. The tree keeps its
depth and the kind of its nets. Tree step: 6 min 7 s on 8 threads, 2,805
delay cells (624 at the input buffers).

The measure that the SDC takes (mean of every register's clock arrival,
midway between early and late), with placement parasitics, over the 631
input registers:

==============  ===============================  ===============================
Corner          ``lane_s25`` tree                ``lane_s28`` tree
==============  ===============================  ===============================
SS              +22.7 ps (+13.1 to +37.4)        +17.4 ps (+9.2 to +31.2)
FF              +15.0 ps (+4.6 to +31.4)         +17.0 ps (+6.8 to +27.6)
==============  ===============================  ===============================

The copies cut the latest registers by 6 ps at SS and 4 ps at FF, and the
level-3 nets that now feed them made the mean later at FF. With
placement parasitics the gain is small; the loads of those nets weigh
more once routed, which the route below shows.

Global route (8 threads, 47 min 25 s, 3.4 GB): 34 overflows, at the same
SRAM edges. Setup repair started at -189.0 ps with 1,488 endpoints and
ended at -6.5 ps (14 endpoints); the stage's report reads -36.4 ps, TNS
-1.24 ns (``lane_s25``: -31.9 ps, TNS -3.90 ns), on ``u_tags/prior_valid``
into ``row_pending``, not on an input. Hold there is -72.9 ps
(``u_tags/request_frame`` into a slot's ``key_frame``), left to the ECO.

Detailed route (12 threads, 45 min 38 s, 32.3 GB at its peak): 1
violation after 20 iterations, no antenna violation. The flow's final
report reads setup -128.1 ps at SS (TNS -19.06 ns) and hold -79.7 ps
(``lane_s25``: -103.0 ps). The worst path runs from ``u_tags/prior_valid``
to ``row_pending[125]``: its launch register is clocked at 547.9 ps, under
``clkbuf_1_0_0_clk_regs``, whose input net from the register tree's root
routed with a 214.7 ps edge and 71.8 ps of wire (the other half's: 142.4
ps and 39.4 ps), and its capture register at 381.5 ps in the east half.
The input registers are no longer on the worst paths. 32 pins miss the
slew limit (bank 2's wire repeaters up to 487.5 ps, and the scan enable
at the fill-data registers up to 421.9 ps).

lane_s28_eco
============

The ECO at commit 30c0518, with two changes: delay cells at the D or SI
pin of each endpoint that hold repair leaves (``DVE_ECO_PIN_DELAY``), and
only the nets of the ECO's own new, moved and resized cells routed again
(``DVE_ECO_ABUT = 0``). A dry run of the same ECO on ``lane_s25``'s routed
lane (stopped before detailed routing) had put 270 delay cells at 625
endpoints' pins and named 2,952 nets to route again, against 4,963 with
the abutting cells.

On ``lane_s28``: setup sizing found 591 endpoints, hold repair 2,447 and
put in 587 cells; 23 endpoints were still under the margin, and each got
a delay cell at its pin. Before routing, the ECO's estimate read hold
+3.0 ps and setup -87.4 ps. 2,391 cells changed and 4,740 nets went. The
detailed router stopped on pins without an access point (DRT-1231), the
ECO routed those cells' nets again and started it over, and it ended with
2,453 violations after 20 iterations: 941 end-of-line keep-out, 895
shorts, 278 spacing, 202 end-of-line spacing, 102 cut spacing. Routing the
abutting cells' nets again is therefore the default once more (commit
5b52e19). This layout is not the lane of record.

The flow's final report on that layout, whose shorted nets make its
parasitics unreliable: setup -80.6 ps at SS (TNS -13.12 ns, ``u_output``'s
``record_head`` into a pixel output register), hold -2.0 ps
(``u_requests``, register to register), 28 slew misses.

Sign-off of ``lane_s28_eco`` (``signoff run``, 12 threads, without
``--record`` into this repository; the lane of record stays
``lane_s25_eco2``): FAIL. Sign-off's own reading of the layout finds far
fewer markers than the router reported: 1 M4 spacing marker beside the
lead FIFO's west SRAM and 4 M4 shorts, two of them signal nets of banks 0
and 2 shorted to VDD and VSS on V4, which LVS reports as 2 shorts.

=====================================  ==============================
Figure (sign-off)                      ``lane_s28_eco`` (``lane_s25_eco2``)
=====================================  ==============================
setup at SS                            -80.6 ps, 248 endpoints
                                       (-93.2 ps, 132)
output setup at SS                     -24.6 ps, 15 of 237 pixel outputs
hold at FF                             -33.7 ps, 585 endpoints, fill and
                                       span inputs (-42.8 ps, 484)
port skew at SS                        63.7 ps, 2 of 873 port registers
                                       over 56.1 ps, the worst a window
                                       entry (64.9 ps, 132 over, all
                                       input registers)
port skew at TT, FF                    56.9 ps (1 over), within at FF
                                       (60.1 ps, 59.6 ps)
=====================================  ==============================

Split nets over the input leaves took the input registers off the port
skew list: 2 registers over the limit against 132. Input hold is still
-33.7 ps at FF in sign-off's timing, although the ECO's own estimate read
+3.0 ps after its pin delay cells. That gap was not analysed.
