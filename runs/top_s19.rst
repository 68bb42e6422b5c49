=======
top_s19
=======

The top of the current RTL (line setup's home lane of commit 5d79c71; the
walk window of commit 00f4420 reaches only the lane), against the views of
``lane_s33`` after its clock tree, with the context unit's corner at the
core's west edge given room for the tree. ``top_s18mh``'s detailed route did
not converge there (``top_s18.rst``).

Where the corner's area went
============================

``top_s18mh`` filled the box x 0 to 20 um, y 480 to 560 um (1,600 um2) from
60% of its area at placement to 95% after hold repair. The probes below
(``top_s19a`` to ``top_s19i``, 3 to 6 threads each, none routed) took the
placement of ``top_s19a`` (synthesis of the current RTL, the flow of
1549895) and changed one thing each. Densities are cell area over box area
from the databases (a probe script, not committed).

=========  ==========================================  ==========================================
Probe      Change                                      Result
=========  ==========================================  ==========================================
a          none, lanes' views from their placement     box 57% placed; the tree builder balanced
           (no insertion delay)                        gated against free branches with 10,854
                                                       delay buffers, and the stage's clock
                                                       period report ran for over 40 minutes;
                                                       stopped
b          context unit's cells padded by 2 sites      global placement identical to a: the
           in global placement                         placer takes global padding only
c          place density 0.52 in place of 0.60        box 52% placed, but setup -71.2 ps at
                                                       placement (TNS -5.2 ns, the outstanding
                                                       table) against -6.9 ps, and the tree's
                                                       legalization failed (DPL-0017)
d          partial placement blockage at 45% over      the placer counted it as a full blockage
           the arbiter's region                        and stopped (GPL-0301, 334% in the
                                                       crossing's region)
(dp)       context cells padded by 2 sites in          box still 57%: the cells moved 0.4 um
           detailed placement                          on average and stayed in the box
e          none, lanes' views after their tree         box 87% after the tree: 688 um2 of flops,
           (``lane_s33``)                              350 um2 of tree buffers, 119 um2 of
                                                       gates; 896 delay buffers
f          the gates' nets kept as dont-touch          the builder stopped on them (ODB-0372)
g          e without ``-balance_levels``               identical to e
i          e with the gates' nets given to the         box 66% after the tree: 30 um2 of tree
           builder as nets to skip                     buffers; 11 delay buffers
=========  ==========================================  ==========================================

In e the 1,171 BUFx12f in the box were the builder's own trees under the
context unit's 409 gate clones: a buffer at each clone's output and two more
below it, for at most 16 registers within 20 um. Over the whole top the
tree had 9,715 buffers and 855 delay buffers (2,774 um2); in i it has 1,081
and 11 (287 um2), and the top 86,214 cells where e had 97,001.

Setup and hold after the tree (placement-estimated wires, all corners
loaded, a probe script):

=====================  ==================  ==================
Figure                 e                   i
=====================  ==================  ==================
setup WNS              -61.4 ps            -59.0 ps
setup TNS              -3.37 ns            -4.16 ns
hold WNS               -377.7 ps           -234.6 ps
hold TNS               -256.1 ns           -162.8 ns
=====================  ==================  ==================

The gates now drive their registers without a tree of their own
(``DVE_GATE_LEAF``, commit 575ff00). The lane keeps its trees under its
gates; its closure was not redone for this.

top_s19: synthesis to global route
==================================

The flow of commit 575ff00, against ``lane_s33``'s views after its tree, 6
threads beside the lane's detailed route:

=====================  ========  ==============
Step                   Minutes   Peak memory
=====================  ========  ==============
synthesis              2.9       0.4 GB
floorplan              1.5       1.0 GB
global placement       5.4       1.5 GB
repair after placing   3.5       1.3 GB
detailed placement     7.4       4.3 GB
clock tree             7.9       2.8 GB
global route           35.3      5.2 GB
=====================  ========  ==============

Global route left 3 overflowing M6 edges (15.32% of the tracks used, M3
38.5% the most; ``top_s18``: none). Its electrical repair found 915 slew
and 21 capacitance misses and put 891 buffers on 534 nets; setup repair
ended at +7.17 ps (TNS 0). Design area 225,701 um2, 82%. The overflow lies in one
global-route cell at x 304.4 um, y 527.3 um, on ``lpx_data[725]``, a lane's
pixel output to the merge; it was not looked into further.

Hold at global route (top_s19h)
===============================

``flow/grt_hold.tcl`` as in ``top_s18mh`` (HB delay cells, hold margin 10
ps, setup kept at 0 ps, at most 20% more buffers), 6 threads, 33 minutes:

=========================  ==============  ==============
Figure                     top_s18mh       top_s19h
=========================  ==============  ==============
hold endpoints at start    12,467          10,036
hold at start              -244.4 ps       -126.4 ps
hold TNS at start          -209.7 ns       -52.9 ns
hold buffers (tool line)   2,842           6,616
hold after                 -167.1 ps       -45.6 ps
hold TNS after             -17.9 ns        -0.48 ns
setup after                -34.0 ps        -2.9 ps
cells                      not counted     93,777
=========================  ==============  ==============

It stopped with RSZ-0064 as before; the worst endpoint left is the scan
input of ``u_fill_arbiter/g_buffer[3].u_buffer/count[2]``. The figures are
those of the repair's own session, with every corner loaded and the global
route's parasitics.

The box x 0 to 20 um, y 480 to 560 um, from the databases:

====================  ===============  ===============
Stage                 top_s18(mh)      top_s19(h)
====================  ===============  ===============
placed                60%              57%
after the tree        not measured     66%
after hold repair     95%              73%
====================  ===============  ===============

The densest 20 x 40 um box of the spine after hold repair holds 77% (x 0
to 20 um, y 480 to 520 um). The top's standard cells fill 16,554 um2, of
which 285 um2 are tree and delay buffers (``top_s17h`` routed 106,546
cells).

The detailed route was not started in this session: the lane's ECO route
(32 GB) ran beside it, the top's route needs the whole machine with swap,
and the global route's overflow is not yet zero. The top of the current
RTL therefore still has no detailed route.
The layout picture of ``top_s19h``'s global route is ``top_s19h_grt.png``.
