========
lane_s19
========

``lane_s17``'s synthesis, floorplan and placement (copied), with three
trial trees (``lane_s19a`` to ``lane_s19c``) and a global route of the
third. 4 threads for the trees, 8 for the global route.

Cause
=====

The fill-data registers were clocked 116 ps after the port registers'
mean at SS in ``lane_s17_eco``, and 263 of the 873 port registers broke the
port skew limit. Walking each register's clock net up to the pin shows why.
The split of slow clock nets (``flow/clock_split.tcl``) ran twice, and its
second pass split nets that the first had made, so that buffers stacked::

    split buffers over the register   0       1     2     3
    fill-data registers               0       0     174   82
    other free registers              2,937   650   106   48

The split buffer stands at the centre of its group, and with a group of
two to four loads spread over 40 um the net runs out to the centre and
back. The fill-data branch went from (35, 71) through (39, 82) up to
(39, 118), back down to (19, 93) and then to (8, 127) by the west edge.

The split was there for the edges at the leaves. The tree builder chose
clusters of 10 registers over up to 50 um and groups of 4 clock gates over
up to 84 um (``lane_s18``), and in ``lane_s17_eco`` a leaf buffer stood
50 um from one of its registers, which then had a 168 ps edge at TT.

Fix
===

The builder's clusters are held to 20 um (``DVE_CTS_DIAMETER``, registers
in clusters of at most 12, gates in groups of at most 4), and the split is
off (``DVE_SPLIT_SLEW`` empty). With the compact clusters the SRAMs, which
take their clock from a tree net near them, came out 40 ps late with
290 ps edges, because two banks shared one net and each ran 50 to 60 um to
its clock pin. Each SRAM clock pin now has a BUFx12f of its own beside it
(``DVE_MACRO_BUFFER``), driven from the same tap net.

Trees
=====

Arrivals are the slow corner's, with placement parasitics, from a script
that reads each tree database (``lane_s18`` for the builder's clusters).

=====================================  ==========  ==========  ==========  ==========
                                       lane_s18    lane_s19a   lane_s19b   lane_s19c
=====================================  ==========  ==========  ==========  ==========
register clusters (size, diameter)     10, 50 um   12, 20 um   16, 30 um   12, 20 um
register leaves                        253         387         286         387
split buffers                          yes         no          no          no
SRAM clock                             tap net     tap net     tap net     own buffer
free registers, mean                   345.8 ps    351.5 ps    359.0 ps    348.9 ps
gated registers, mean                  350.8 ps    350.4 ps    358.7 ps    350.4 ps
fill-data registers, mean              388.3 ps    382.3 ps    381.5 ps    370.4 ps
SRAMs, mean                            374.6 ps    390.0 ps    400.0 ps    360.1 ps
worst SRAM clock edge                  150 ps      293 ps      269 ps      27 ps
port skew, worst (limit 56.1 ps)       73.2 ps     32.6 ps     27.8 ps     24.6 ps
worst register clock edge              47.1 ps     22.5 ps     38.4 ps     22.5 ps
setup, hold after the tree repair      +0.8, -40.1 +0.1, -72.6 +0.1, -79.1 0.0, -29.3
=====================================  ==========  ==========  ==========  ==========

The worst hold after the tree's repair is at bank 1's write data in every
trial (``RSZ-0064``, the repair stops short). It follows the SRAMs' clock:
the later the bank is clocked, the longer its 50 ps hold window reaches.

A fresh global route of ``lane_s19a`` and ``lane_s19b`` (the flow's
settings, no pin access pass, no repair) gives these means at the slow
corner. ``lane_s17``'s column is its own global route after the flow's
repair, so it is a guide only:

=====================================  ==========  ==========  ==========
                                       lane_s17    lane_s19a   lane_s19b
=====================================  ==========  ==========  ==========
free registers, mean                   512.8 ps    560.4 ps    625.8 ps
gated registers, mean                  596.6 ps    547.4 ps    613.6 ps
fill-data registers, mean              589.1 ps    600.8 ps    662.5 ps
port skew, worst                       130.6 ps    43.8 ps     41.7 ps
worst register clock edge              not read    52.2 ps     48.8 ps
overflow                               102         127         124
=====================================  ==========  ==========  ==========

The gated registers no longer trail the free ones once routed, and the
port registers stay within the port skew limit. The tree is 48 ps deeper
for the free registers, and the overflow of the fresh global route is
higher than ``lane_s17``'s trial of the same kind (47, no pin access pass),
which the global route below has to show.

Global route of lane_s19c
=========================

The first route left 137 overflows (M2 109, M3 14, M4 10, M5 4), all but
one at x 10 to 40 um and y 80 to 135 um, in and over the pocket west of
the lead FIFO (``lane_s20``). Slew repair with 20% of the limit in hand
(``SLEW_MARGIN``) put 1,706 buffers on 888 nets. The branch balance found
no branch of the free tree ahead of its goal (gated registers 329.6 ps,
free ones 348.7 ps, early at the fast corner) and inserted nothing, and
setup repair then stopped at its start with ``EST-0104`` (inconsistent
parasitics state), after an hour of the stage. The balance now leaves the
database alone when it has nothing to insert, routes incrementally with
the flow's resistance-aware setting, and the stage writes its state before
setup repair. The stage was started again and stopped after its first
minutes, since ``lane_s20`` and ``lane_s21`` carry the same tree on the new
floorplan. Not run: setup repair, detailed routing and sign-off of
``lane_s19c``.
