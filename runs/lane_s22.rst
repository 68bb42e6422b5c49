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
380 passes (35 minutes) and then held at -74.58 ps on
``g_bank[3].u_bank/u_low/u_macro/wd_in[60]`` while its total went on
falling slowly. On the database written before repair, with placement
parasitics, that path misses by 8.2 ps: it runs from a window entry
register through ten gates and buffers, three of which are HB4 delay cells
(80 to 83 ps each at SS) that the tree step's hold repair set there for the
SRAM's 50 ps hold time on ``wd_in``, and two BUFx2 buffers drive 14 and
18 fF of wire with 92 and 122 ps edges.
