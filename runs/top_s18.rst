========
top_s18
========

The top of the current RTL, with line setup's home lane of commit 5d79c71,
from synthesis against ``lane_s30h_eco4_vt``'s routed views, with the flow of
commit c1547ef. ``top_s18m`` is its clock tree routed again with margins on
the global route's electrical repair, and ``top_s18mh`` that global route
with hold repaired before the detailed route, as ``make top-final`` builds
the top.

Synthesis to global route
=========================

``top_s18``, 8 threads:

=====================  ========  ==============
Step                   Minutes   Peak memory
=====================  ========  ==============
synthesis              1.7       0.4 GB
floorplan              1.0       1.0 GB
global placement       3.1       1.5 GB
repair after placing   2.4       1.3 GB
detailed placement     5.0       4.4 GB
clock tree             9.0       3.1 GB
global route           22.7      5.6 GB
=====================  ========  ==============

Global route left no overflow (15.73% of the tracks used, M3 38.7% the
most). Its electrical repair found 408 slew and 8 capacitance misses and
put 574 buffers on 358 nets; setup repair then ended at +0.61 ps (TNS 0),
from -107.2 ps on lane 5's ``fill_data``. Design area 228,277 um2, 83%.

Margins on the global route's repair (top_s18m)
===============================================

Sign-off's extraction of ``top_s17h`` gave 849 slew misses at SS, 501 of
them within 12% of the 320 ps limit, 210 between 12% and 25% and 139
beyond (worst 0.573 ns in the pixel merge; 320 in the span spine, 278 in
the fill arbiter, 130 in the pixel merge), where the repair on
``top_s17``'s global route had left none. ``top_s18m`` takes ``top_s18``'s
clock tree and routes it again with ``-slew_margin 20 -cap_margin 20`` on
the global route's electrical repair alone (6 threads, 27.1 minutes):

=========================  ==============  ==============
Figure                     top_s18         top_s18m
=========================  ==============  ==============
slew misses found          408             738
capacitance misses found   8               21
buffers inserted           574 in 358 nets 821 in 511 nets
instances resized          234             546
setup after repair         +0.61 ps        +0.48 ps
overflow                   0               0
design area                228,277 um2     228,331 um2
=========================  ==============  ==============

``top_s18m`` goes on. The margins are now the flow's
(``DVE_GRT_SLEW_MARGIN``, ``DVE_GRT_CAP_MARGIN``, read by
``flow/pre_grt.tcl``).

Hold at global route (top_s18mh)
================================

``flow/grt_hold.tcl`` as in ``top_s17h`` (HB delay cells, hold margin 10
ps, setup kept at 0 ps, at most 20% more buffers), 4 threads, about 31
minutes each. It ran on both global routes, and ``top_s18mh`` was routed:

=========================  ==============  ==============
Figure                     top_s18h        top_s18mh
=========================  ==============  ==============
hold endpoints at start    12,451          12,467
hold at start              -244.7 ps       -244.4 ps
hold TNS at start          -210.6 ns       -209.7 ns
hold buffers (tool line)   2,723           2,842
hold after                 -166.3 ps       -167.1 ps
hold TNS after             -18.4 ns        -17.9 ns
setup after                -20.8 ps        -34.0 ps
slew misses after          40              1
legalization               0.4 um mean,    0.4 um mean,
                           26.7 um at most 33.0 um at most
=========================  ==============  ==============

Both stopped with RSZ-0064 where setup would have gone below 0 ps. The
worst hold endpoint, ``u_pixel_merge/half_data[338]``, stayed near -167 ps
in both. It is in the pixel merge, whose inputs from the lanes were the
worst group of ``top_s17`` at -175.1 ps; why the repair left it was not
analysed. The figures are those of the repair's own session, with every corner
loaded and the global route's parasitics. ``top_s18mh`` was taken for its
slew: one miss against 40, at 13.2 ps more setup.

Detailed route of top_s18mh
===========================

The flow's detailed route, 14 threads, nothing beside it. Its first
iteration ended at 128,681 violations (``top_s17h``: 99,504) at 40.4 GB, and
20% into the second the kernel killed it for lack of memory at 49.0 GB
resident, 33 minutes in; ``top_s17h`` had peaked at 47.4 GB on the same
machine (47 GB, no swap). A 24 GB swap file was added to the machine (it is
not part of the repository), and the route was started again from the same
database at 03:48. With up to 8.3 GB in swap it went on, 20 to 25 minutes
an iteration:

==========  ============================  ==============================
Iteration   top_s18mh                     top_s17h
==========  ============================  ==============================
0           128,681                       99,504
1           68,265                        29,265
2           66,921                        24,086
3           49,390                        7,622
4           46,842                        5,110
5           45,693                        4,413
==========  ============================  ==============================

It was stopped in its sixth iteration at 06:07, since 14 more iterations
at that pace would not have ended in the session and the count was falling
by about 2% an iteration. The top of the current RTL therefore has no
detailed route, no final report and no sign-off.

Where the router failed
-----------------------

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) holds
32,161 markers. 25,429 of them lie in x 0 to 20 um, y 520 to 560 um, and
3,269 more in x 20 to 40 um at the same height, at the core's west edge,
among the context unit's cells (4,135 of the 7,647 cells in the box x 0 to
20 um, y 480 to 560 um) and the fill arbiter's (956). The nets named most are ``base``, ``previous_base``,
``u_context/g_ctx.g_base.word`` and the clock nets of ``u_context``'s gate
clones. The band beside the lanes' west edges, where ``top_s17h`` kept 36
of its 37 violations, holds about 240.

Cell area in the box x 0 to 20 um, y 480 to 560 um (1,600 um2), from the
databases (a probe, not committed):

====================  ==============  ===============
Database              top_s17(h)      top_s18(mh)
====================  ==============  ===============
placed (3_place)      939.1 um2, 59%  959.5 um2, 60%
after hold repair     1,439.2 um2,    1,516.7 um2,
(5_1_grt)             90%             95%
====================  ==============  ===============

What the clock tree and the repairs add there is mostly the area of clock
buffers (346 um2 in ``top_s17h``, 411 um2 in ``top_s18mh``), gate clones
(96 and 124 um2) and HB4 delay cells (92 and 81 um2); the scan flops take
682 and 715 um2 and were placed with the rest at 59% and 60%. The spine's
regions are sized for half of their area to be cells, and the context
registers' gate clones, one for every 16 registers, and their trees then
fill this corner to 95%. ``top_s17h`` routed at 90%, ``top_s18mh`` did
not. Next: room for the
context unit's clock tree in its region (a lower utilization for that
region, or the gate clones placed with their registers before the region
is sized), judged at detailed placement by the density of that box.

The layout picture of ``top_s18mh``'s global route is
``top_s18mh_grt.png``.
