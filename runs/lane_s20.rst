========
lane_s20
========

``lane_s17``'s synthesis, with the macro row 5.4 um east of the middle
(``DVE_MACRO_SHIFT``, commit 23b720e, given on the command line) and the
tree of ``lane_s19c`` (20 um clusters, no split, SRAM clock buffers). 4
threads.

Cause
=====

The macro row lies along the north edge, with the lead FIFO's pair at its
west end. West of the lead FIFO's west macro the fill and span inputs'
registers, their buffers and 43 tie cells fill a pocket 21 um wide and
44 um tall, bounded by the lane's edge, the top of the core and the macro,
whose obstruction covers M1 to M4. Every net that leaves the pocket for
the rest of the lane has to cross its south side, where M3 and M5 give
about 700 vertical tracks after the router's derate. On ``lane_s17``'s
placement 569 nets cross it, 721 on the routed layout after the ECO. All
66 router markers of ``lane_s17_eco`` and most of the overflow of
``lane_s17`` to ``lane_s19c`` lie there or over the west macro, where the
global router took nets through the macro on capacity it does not have.

Shifting the row east by one strap pitch widens the pocket to 26.35 um and
narrows the east pocket, which has no pins and 396 crossing nets on
``lane_s17_eco``'s layout, to 15.6 um. The tie cells stay in the pocket in
this run (their move to the pins came later, ``lane_s21``).

Results
=======

=====================================  ==============  ==============
                                       lane_s19c       lane_s20
                                       (lane_s17's
                                       placement)
=====================================  ==============  ==============
west pocket width                      20.95 um        26.35 um
nets leaving the pocket (placed)       569             554
worst setup at placement               +47.14 ps       +45.11 ps
setup, hold after the tree repair      0.0, -29.3 ps   +1.1, +5.9 ps
global route overflow (first route)    137             26
=====================================  ==============  ==============

The hold left after the tree's repair, at bank 1's write data in
``lane_s19c``, is gone. The 26 overflows (M4 22, M2 2, M3 2, at most 2 in
one cell) lie at bank 0's channel mouth and at the east end of the row,
none in the west pocket.

The first global route stage stopped at the start of setup repair with
``EST-0104`` (inconsistent parasitics state), after the branch balance had
put 3 buffers on the free tree, as in ``lane_s19c``. The balance is now off
(the gated registers were clocked at 309.4 ps against the free ones'
321.5 ps, early, at the fast corner), and the stage ran again from the tree
(``do-5_1_grt``, 5 threads) with the same first route, 26 overflows. Setup
repair at global route started at -210.3 ps and ended at +0.1 ps after
40 minutes; the stage's report, after legalization and the incremental
route, reads -22.6 ps (TNS -2.46 ns), against -44.8 ps in ``lane_s17``.
The stage ended at 10:21 with its database.

Detailed route and finish
=========================

A later session routed the stage's database in detail (``do-5_2_route``,
12 threads, at commit f1b64c7, whose flow does not change the stage) and
finished it (fill, ``6_final``). GDS, the ECO and sign-off were not run
before that session's machine was shut down, and its databases, logs and
reports went with it; the figures below were read from them before then.

======================================  =========================================
Figure                                  ``lane_s20``
======================================  =========================================
router violations by iteration          36,480, 8,094, 7,144, 304, 36, 9, 9, then
                                        1 from the eighth to the twentieth
time, peak memory                       1 h 38 min, 32.8 GB
violation left                          one M2 metal spacing marker at x 26.34,
                                        y 102.87 um on ``net1014``, beside the
                                        lead FIFO's west macro (``u_lead/u_ram/
                                        u_low/u_macro``)
wire by layer                           M1 261,103, M2 590,042, M3 217,290,
                                        M4 77,646 um
setup, final report (SS)                -72.70 ps, TNS -12,193.6 ps, 443
                                        endpoints; worst
                                        ``u_tags/decide_same_key[0]`` to
                                        ``u_tags/row_pending[87]``
hold, final report (FF)                 -49.75 ps, 1,203 endpoints; worst
                                        ``u_tags/pixel_b_c0[12]`` (gated clone
                                        branch, clock at 307 ps) to
                                        ``u_tags/look_c0[12]`` (free register
                                        tree, clock at 392 ps)
setup skew in the report                251 ps
slew misses                             81 (worst 709 ps at a ``u_read`` cell's
                                        input; window buffers near 420 ps;
                                        ``fill_data_q[*]/SE`` 418 ps)
capacitance misses                      0
fmax (final report)                     837 MHz
======================================  =========================================

``lane_s17`` had 63 violations after its twenty iterations; the wider west
pocket lets the router converge to one. The hold misses of the final report
come from the free register tree, whose trunk is long: the clock pin's net
(the pin buffer to the root buffer and a delay buffer) carries 80 ps of wire
and reaches the root with a 265 ps edge at FF, and the next trunk net 62 ps
and 185 ps. Both were routed mostly on M4 with short M2 and M3 pieces,
where the tree layers at global route are M4 and M5. The ECO (slew, setup,
hold, with the router's violation net routed again since commit 6820a71)
was to follow. Not run: GDS, the ECO and sign-off.
