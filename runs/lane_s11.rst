========
lane_s11
========

``lane_s10``'s placement and tree (lane RTL of commit 917c7cf), now with
repair at global route. The flow's repair there runs both setup and hold,
and its hold repair reroutes after every delay cell (about 4 s an endpoint
in ``lane_s8``), so ``DVE_GRT_SETUP_ONLY`` gives ``repair_timing`` the
``-setup`` flag and hold is left to the routed layout.

Global route and repair
=======================

``repair_design`` mended 401 slew and one capacitance miss with 557
buffers in 462 s, and setup repair took 1,258 s::

    [INFO RSZ-0094] Found 1604 endpoints with setup violations.
        0* | ... | -270.742 | -60907.3 | -93062.3 | 1604 | g_bank\[3\].u_bank/u_low/u_macro/wd_in[51]
     final | ... |  -68.794 | -33318.9 |   -570.6 |   14 | fill_data_q\[230\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

=================================  ==============  ==============
                                   ``lane_s10``    ``lane_s11``
=================================  ==============  ==============
WNS at global route                -362.8 ps       -68.8 ps
TNS at global route                -140.4 ns       -1.9 ns
hold at global route (fast)        -170.9 ps       -172.9 ps
design area                        18,899 um2      19,024 um2
=================================  ==============  ==============

The 14 endpoints left are fill-data input registers, on paths from the
``fill_data`` ports.

Detailed route and final report
===============================

The detailed router took 57 min on eight threads (31.0 GB at its peak) and
left 6 violations after seven iterations (92 in ``lane_s8``)::

    iteration   0       1      2      3    4    5    6
    lane_s8     40,419  8,557  6,800  424  125  101  92
    lane_s11    33,825  7,056  5,606  248  18   6    6

The flow's final report, with its own extraction, gives setup -100.9 ps
(TNS -15.3 ns, 666 endpoints) and hold -173.4 ps (1,965 endpoints), the
worst hold from the fill-data registers into the reorder window's entries,
which sit behind the entries' clock gates.

Hold ECO (lane_s11e)
====================

``flow/eco_hold.tcl`` works on the routed, filled database with its
extracted SPEF read for each corner. It removes the fillers, starts an
incremental global route, inserts delay cells with ``repair_timing -hold``
(10 ps margin), legalises with every old cell locked, destroys the wires of
each net on a new or changed cell, routes those nets globally and then in
detail, and puts the fillers back. It writes ``6_1_fill.odb`` of the variant
``lane_s11e``, which the flow's final report and GDS steps finish. Read
back, the routed database gave exactly sign-off's figures for ``lane_s8``
(hold -251.4 ps, setup -621.2 ps).

On ``lane_s11`` it found 2,876 endpoints and brought the worst from
-176.1 ps to -1.6 ps before routing. The database holds 1,667 new
``HB4xp67`` delay cells and 5 buffers, 1,451 of them with a single load
(design area 19,024 to 19,195 um2, +0.9%); the repair's own summary line
counts only 303::

    [INFO RSZ-0046] Found 2876 endpoints with hold violations.
        final |       5 |     303 |            0 |    +0.9% |  -1.615 |  -2.434 | fill_data_q[183]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 303 hold buffers.
    eco_hold: 3941 nets to route again

The detailed route of the touched nets ran the router's full iterations
over the lane (9,872 violations at the first, 43 at the seventh, 30 min and
33.0 GB at its peak), so the ECO took 40 min and left 43 violations where
``lane_s11`` had 6. The final report of ``lane_s11e``:

=====================  ==============  ==============
                       ``lane_s11``    ``lane_s11e``
=====================  ==============  ==============
setup, WNS             -100.9 ps       -98.9 ps
setup, TNS             -15.3 ns        -14.7 ns
hold, WNS              -173.4 ps       -14.7 ps
hold, endpoints        1,965           8
slew misses            384             372
router violations      6               43
=====================  ==============  ==============

Sign-off of lane_s11e
=====================

``signoff run signoff/dve_lane.toml -D variant=lane_s11e --record`` on the
configuration of commit eadad71 took 24 min on eight threads::

    SIGNOFF FAIL dve_lane (not signed off): 20 passed; failed: drc; open: rtl, routing, lvs, slack, clocks, electrical

``drc`` failed only because its pending row had nothing left to hold (the
deck ran on 76 of the die's 378 windows, as the command chooses). IR drop
(0.75%), power (65.6 mW), gate-level simulation, equivalence, crossings and
mutants (26 of 30) pass.

====================  ========================  ========================
Check                 ``lane_s8``               ``lane_s11e``
====================  ========================  ========================
setup (SS)            -621.2 ps, 2,403 ends     -92.9 ps, 578 ends
hold (FF)             -251.4 ps, 2,585 ends     -11.5 ps, 10 ends
port skew             125 ps                    183.8 ps
clock slew (TT)       451 ps at 134 pins        119.7 ps at 79 pins
slew misses (SS)      2,299                     372
routing markers       92                        45
LVS shorts            5                         14
====================  ========================  ========================

The worst setup paths now come in from the ``fill_data`` ports: the
fill-data registers were spread with the rest of the lane, and their input
nets miss the slew limit (0.583 ns against 0.32 ns). The worst hold and the
port skew are the window's entry registers, which sit behind their clock
gates about 180 ps later than the fill-data registers that feed them. The
ECO's reroute left its violations at the west end of the macro row, where
the lead FIFO's and bank 0's pins meet the window's nets. A scan shift
through the routed lane passes (4 chains, 11,270 flip-flops).
