========
lane_s22
========

The committed lane flow from an empty build on a new machine
(``make lane-final FLOW_VARIANT=lane_s22 THREADS=10``, ten cores): the
synthesis of the current lane RTL, the macro row 5.4 um east of the middle,
the lead FIFO's tie cells beside their macro pins, the tree of ``lane_s20``,
and, new in this run, repeaters on the clock trunk (commit 4205dfa). The run
was started at commit 6820a71, stopped after the floorplan and started
again at 4205dfa, so that the tree step has the trunk repeaters; synthesis
and floorplan are those of 6820a71, whose flow does not differ there.

Cause
=====

In ``lane_s20`` the wire from the clock pin's buffer to the root buffer ran
about 130 um, carried 80 ps of wire delay and reached the root with a
265 ps edge at FF; ``lane_s17_eco``'s sign-off read 340.6 ps at SS at the
same pin against the 320 ps limit. The tree step now cuts that wire into
pieces of at most 45 um (``DVE_CLOCK_TRUNK_STEP``) with BUFx16f repeaters
on the line from the pin's buffer to the middle of its loads.

Results
=======

::

    post_cts: clk drives BUFx16f_ASAP7_75t_L clkbuf_pin_clk beside its pin
    post_cts: clk trunk of 54.4 um to its loads' middle in 2 pieces

=====================================  ==============================
Figure                                 ``lane_s22``
=====================================  ==============================
standard cells placed                  78,653
die, core                              34,955.8 um2, 34,105.1 um2
utilization (own check)                53.0%
SLVT share (own check)                 19.6%, 14,524 of 74,135 cells
port registers from their pins         mean 5.6 um, farthest 11.6 um
setup, hold at placement               +44.42 ps, -6.6 ps
setup, hold after the tree's repair    0.0 ps, -1.2 ps
global route overflow                  34 (M2 4, M3 2, M4 27, M5 1)
setup at global route before repair    -283.4 ps (TNS -81.9 ns)
=====================================  ==============================

The overflow lies in two columns of M4 at x 79.2 and 84.4 um, y 74 to
90 um, below the channel between the lead FIFO's pair and bank 0's, one at
the west pocket's mouth (x 26.2 um, y 89.5 um) and three at the east end of
the row (x 246.8 um).

Setup repair at global route went from -283.4 ps to -74.6 ps in its first
280 passes (about 30 minutes) and then held there on
``g_bank[3].u_bank/u_low/u_macro/wd_in[60]``; after 1,160 passes (75
minutes) it read -73.9 ps with TNS -36.4 ns over 1,053 endpoints, and the
stage was stopped as not converging. On the database written before
repair, with global route's parasitics (``5_1_grt_repair_start.odb``, routed
again in a probe), that path misses by 140.7 ps::

    u_window/used[4]  clock 476.2 ps (free register tree)
    ... OR3, OAI22, OR3, BUFx6f, BUFx16f, BUFx2 (140.7 ps, 19.3 fF),
        BUFx2 (105.2 ps), OAI22
    u_window/hold15702          HB4xp67   83.0 ps
    u_window/_09465_            OR4x1     37.1 ps
    g_bank[3]...u_low/hold15703 HB4xp67   81.9 ps
    g_bank[3]...u_low/hold13250 HB4xp67   84.8 ps
    g_bank[3]...u_low/place8247 BUFx2     52.1 ps, 25.2 fF, 59.8 ps of wire
    wd_in[60] at 1637.2 ps, required 1496.5 ps (SRAM clock at 430.9 ps)

while its hold at FF, from a window entry register on a gated branch
clocked at 267.1 ps against the SRAM's 330.9 ps, holds +69.4 ps above the
SRAM's 50 ps hold time behind the last two HB4 cells. The tree step's hold
repair (10 ps margin, placement parasitics) had put 3,631 delay cells into
the lane.

Fix
===

Before setup repair at global route, every delay cell whose output keeps
more than 45 ps of hold slack (``DVE_HOLD_TRIM``; an HB4 gives about 32 ps
at FF, and the ECO's margin is 6 ps) is removed, from the largest slack
down with timing updated after each (``flow/hold_trim.tcl``, commit
c06bf4f). On the same database in a probe it removed 1,206 of the 3,631
cells in 185 s; the path above went to +8.9 ps of setup with +36.0 ps of
hold, the TNS from -57.1 ns to -48.7 ns, and the worst setup and hold
(-187.4 ps and -49.5 ps, other paths) stayed where they were. The global
route stage ran again from the tree with the trim.

Second global route stage
=========================

The same first route (34 overflows). In the flow the trim removed 819 of
the 3,631 cells (the flow's parasitics after its own slew repair and
incremental route differ from the probe's); setup repair started at
-283.4 ps with TNS -79.1 ns over 1,032 endpoints (-81.9 ns over 1,053
before).
It reached -106.4 ps after 180 passes on bank 3's ``wd_in[52]`` and held
there (first stage: -92.3 ps after 190 passes, -74.6 ps after 280); after
360 passes (about 45 minutes) it read -106.4 ps with TNS -42.2 ns, and the
stage was stopped as not converging. The trim removes only the cells with
45 ps to spare; bank write data still needs most of its delay cells, because
the window's entry registers on gated branches are clocked 64 ps before the
SRAMs at FF, and the SRAM's 50 ps hold time is the same at every corner
while the cells are about 2.6 times slower at SS. Neither global route stage
reached its database, so detailed routing, the ECO and sign-off were not
run.

On the database before repair (the probe, with the trim) the worst
endpoints are the tag unit's clock-gate enables (``u_tags/g_slot[*]
.u_key_gate`` clones, -197.9 ps), then bank write data (-142.4 ps at
``wd_in[63]``) and the output's ``lpx_data`` registers (-122.9 ps); the
repair mends the first class within its first 100 passes.

Trial lane_s23
==============

``lane_s22``'s placement with each bank's SRAM clock buffer hung two tree
levels higher (``DVE_MACRO_TAP = u_lead/* 2 g_bank* 3`` on the command
line; the lead FIFO unchanged), to clock the SRAMs earlier and so take away
part of the hold that the delay cells give. After the tree's repair: setup
0.0 ps, hold -6.6 ps, and 2,881 delay cells in the lane against 3,635 in
``lane_s22``.

Its global route left 43 overflows (34 in ``lane_s22``). The trim removed
545 of its 2,877 delay cells, and setup repair started at -270.9 ps with TNS
-67.2 ns over 1,431 endpoints (``lane_s22``: -283.4 ps, -79.1 ns, 1,032). At
180 passes it read -162.3 ps on bank write data (``lane_s22``: -106.4 ps).
The earlier SRAM clock takes from the write paths' setup more than the
fewer delay cells give back, and more endpoints miss. The trial was stopped
there. The bank taps stay as committed, and the hold trim is off in the
lane configuration (``DVE_HOLD_TRIM`` empty) because the stage with it
stalled lower than the one without.

