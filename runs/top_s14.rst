=======
top_s14
=======

The committed top flow (commit 1571b5c; top RTL and top flow as in
``top_s13``), synthesized afresh, against the views of the routed lane
``lane_s25_eco2`` at every stage: its ``6_final`` database, written one
corner a session (``flow/views.tcl``), with its GDS. Four threads, beside
the lane runs of the same session. It is the first top whose tree and
global route see a routed lane's clock latency.

=====================================  ==============================
Stage                                  time (4 threads)
=====================================  ==============================
synthesis                              2 min 17 s
floorplan                              2 min 5 s
placement                              14 min 8 s
tree                                   17 min 22 s
global route with repair               45 min 42 s, 5.8 GB at its peak
=====================================  ==============================

Tree
====

=====================================  ==============================
Figure                                 ``top_s14``
=====================================  ==============================
setup after the tree's repair          -91.9 ps (TNS -191.2 ps)
hold after the tree (left to the ECO)  -248.2 ps
=====================================  ==============================

Global route
============

=====================================  ==============================
Figure                                 ``top_s14`` (``top_s13``)
=====================================  ==============================
overflow                               32: M2 3, M3 1, M4 2, M6 26 (34)
setup endpoints at repair's start      328
setup repair's own last figure         +1.1 ps (-17.6 ps)
setup in the stage's report            -31.1 ps, TNS -33.8 ps
                                       (-129.0 ps, TNS -329.7 ps)
hold in the stage's report             -20.9 ps, ``m_axi_rdata[100]``
                                       into the return FIFO's
                                       ``g_entry[2].word[109]`` (``aclk``)
                                       (-137.2 ps)
global route wirelength                1,800,990 um (1,792,578 um)
=====================================  ==============================

The stage's path report shows a met path (``aresetn`` to
``m_axi_rready``, +405.2 ps) in its ``-path_delay max`` section, so the
one or two endpoints behind -31.1 ps were not named; they were not
looked for further in this run. The skew report's ``clk`` figure
(830.4 ps) pairs a scan lock-up latch, clocked on the falling edge, with a
lane's clock pin, as in ``top_s13``.

Not done: the top was not routed in detail. The lane's detailed route
(33.7 GB) and the top's (43.5 GB in ``top_s6``) do not fit in memory
together, and the lane's closure runs had the machine for the rest of the
session.
