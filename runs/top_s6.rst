======
top_s6
======

The top RTL of commit 917c7cf (76,985 cells at synthesis, as in ``top_s3``),
synthesized against the floorplan views of run ``lane_s7``, floorplanned
and placed against its placed views, and given its tree against the views
after the tree of run ``lane_s7b``. Those lanes share ``lane_s8``'s netlist
and floorplan, so pins, outline and obstructions are the same, and
``lane_s8`` is the lane that is routed and merged. Its own tree sets each
lane's insertion delay a little apart from ``lane_s7b``'s, and the top is
timed against ``lane_s8``'s routed views only at sign-off. Hold repair may
use the platform's delay cells, as in the lane.

Placement
=========

::

    Design area 223909 um^2 82% utilization.
    worst slack max -368.11
    tns max -22515.94

The worst path runs through the fill arbiter's merge compare
(``u_fill_arbiter/c_tile_row`` through XNOR and AO32 gates that each drive
about 25 fF with edges up to 334 ps). The same netlist placed at -28.1 ps in
``top_s3b`` and at -146.9 ps in ``top_s5``, each with other lane views, so
the top's placed timing still does not repeat.

Clock tree
==========

::

    [INFO CTS-0036]  inserted 498 delay buffers
    Clock clk
      898.9 source latency u_span_spine/g_pair[0].valid_q[0]$_SDFF_PN0_/CLK ^
     -429.1 target latency u_lane0/clk ^
    [INFO RSZ-0046] Found 6421 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1038 hold buffers.
    worst slack max -225.6
    worst slack min 10.0
    tns max -6676.4

With the delay cells, hold repair met hold with its 10 ps margin after
1,038 cells, where ``top_s5`` took 17,579 buffers. Setup misses by 225.6 ps
on clock-gate enables again, now those of the return FIFO
(``clone_1_u_return_fifo/g_entry[*].u_gate/u_icg/ENA``), since a clock gate
is clocked ahead of the registers that drive its enable.

.. image:: top_s6_cts.png
   :alt: top_s6 after the tree: the west spine with the six lanes stacked east of it

Global route
============

The spacing rule came off the tree's 2,320 root nets before routing, so
the router no longer dropped it net by net and restarted (over 39 rounds in
``top_s5``). The step took 15.6 minutes, 4.2 of them in global routing with
three overflow iterations::

    M2             1695895        422552           24.92%             3 /  1 / 24
    M3             2295228       1112391           48.47%             0 /  5 / 7131
    M4             1736280        451112           25.98%             2 /  1 / 48
    M5             1683785        785814           46.67%             0 /  4 / 4375
    M6             3093746        195169            6.31%             2 /  1 / 300
    M7             5098160        587165           11.52%             1 /  5 / 4105
    Total         15603094       3554203           22.78%             8 / 17 / 15983

    worst slack max -236.52
    tns max -42380.19
    hold violation count 914

Nearly all of the overflow lies in the west spine between y 300 and 400 um,
beside the command and fill pins of lanes 2 and 3, on the vertical layers
(M3, M5 and M7): the spine's buses to the lanes above and below pass the
middle of the block, where the outstanding table, line setup and the fill
arbiter sit. The detailed router was bounded at three iterations for this
pass.

Detailed route
==============

Four iterations (``DETAILED_ROUTE_END_ITERATION = 3`` counts from 0) took
2 h 13 min on six threads and 43.5 GB at their peak::

    [INFO DRT-0199]   Number of violations = 49261.
    [INFO DRT-0199]   Number of violations = 11194.
    [INFO DRT-0199]   Number of violations = 9699.
    [INFO DRT-0199]   Number of violations = 521.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      0     17      0      4      0      0
    EOL                  0     19      0     10      0      4      0      2      0
    Metal Spacing        1     10      0     85      0     12      0      2      6
    Recheck              1     31      0     31      0      9      0      1      0
    Short                0     38      1     27      1     27      0      2      1
    eolKeepOut           0    102      0     43      0     28      0      6      0

The lane's detailed route, started beside it, held 14 GB at the start of
its first iteration and pushed the machine into swap, so it was stopped and
run after the top's.

Final report
============

The flow's final report (its own extraction, the lanes as the views after
their tree of ``lane_s7b``)::

    worst slack max -446.30
    tns max -141405.12
    setup violation count 1433
    hold violation count 1098
    max slew violation count 3146
    max cap violation count 16

Setup is worse than after the tree (-225.6 ps) because global routing was
congested and nothing was repaired after it. Sign-off judges the layout
against the routed lanes' views (``lane_s8``).

Flat timing
===========

``make check-flat-sta`` on the flow's final netlists and SPEF of this run
and of ``lane_s8`` (one corner a session, every lane bound to the lane's
netlist and parasitics)::

    func slow: 96834 top cells and 6 lanes of 80037 cells; drivers with unannotated nets 0 at the top and at most 0 in a lane (allowance 0) ...
    FAIL func slow setup: 14994 endpoints, worst -638.1 ps
    FAIL func slow hold: 7179 endpoints, worst -308.4 ps
    FAIL func fast setup: 296 endpoints, worst -76.7 ps
    FAIL func fast hold: 19500 endpoints, worst -328.4 ps
    FAIL shift slow hold: 7192 endpoints, worst -308.4 ps
    FAIL shift fast hold: 19556 endpoints, worst -328.4 ps

The worst setup path lies inside a lane (a tag register into a clock gate's
enable), as in the lane's own sign-off. The worst hold path runs from the
top's fill return (``u_fill_return/fill_data``) into a lane's fill-data
register, across the boundary that neither level's sign-off times. The
check also reports two input ports without an input delay.

Sign-off
========

``signoff run signoff/dve.toml -D variant=top_s6 -D lane_views=build/flow/results/asap7/dve_lane/lane_s8 --record``
on the configuration of commit 0d795f3, which lists the top's fixed AXI fields
and unused command bits and guards the lanes' assertions until the first
reset. It took 1 h 54 min on six threads, 52 min of it in the DRC deck::

    SIGNOFF FAIL dve (not signed off): 19 passed; failed: rtl, record; open: size, routing, ir, drc, lvs, slack, clocks, electrical, levels

``rtl`` and ``record`` failed only because their pending rows had nothing
left to hold: the final netlist matches the RTL with the scan declared, and
the run wrote its figures to ``runs/signoff.csv``. Gate-level simulation now
passes from every start (24 of 24), and so do structure, equivalence,
crossings, bench, coverage and mutants (29 of 30). The open checks:

====================  ==========================================================================
Check                 Worst
====================  ==========================================================================
slack                 setup -446.3 ps (SS, fill return to the outstanding table), hold -304.5 ps
                      (FF, fill return into lane 0's fill data)
ir                    VSS 27.8% (194 mV) at x 165 um, y 431 um; VDD 3.0% (20.9 mV) at lane 1
drc                   M6.W.2 1,089 (via stacks onto the lanes' M5), M4.AUX.3 22, M4.S.1 22,
                      M4.S.2 14, M5.S.2 4, V3.S.1 2 (west spine)
lvs                   48 shorts, from the router's leftover violations
routing               24 of 28 rule items, in the west spine (x 12 to 32 um, y 325 to 515 um)
clocks                port skew 123.1 ps against 56.1 ps, clock slew 153.5 ps against 60 ps
electrical            3,139 slew misses at SS, worst 3.128 ns on the test-mode net
====================  ==========================================================================

The VSS drop has its cause found: above and below each lane, pdngen's macro
halo for the lanes ended the channels' M5 straps exactly on the outer row's
rail, which then got no via and was fed only from the spines, up to 270 um
away. A halo one row shorter gives every channel rail its vias on a
floorplan run (seven bare VSS rails before, none after; VDD unchanged), and
the supply check now fails on a rail without a via for two strap pitches.
This run counts each lane with its own run's 65.0 mW, and VDD then drops
3.0% at lane 1, so the M8 and M9 straps need a shorter pitch too. The M6.W.2
markers are the M6 pads of the via stacks between the 1.6 um M8 straps and
the lanes' M5 straps, 1.6 um tall against a maximum width of 0.64 um; the
stacks need fewer rows. Neither fix has been through a routed top yet.

A scan shift through the routed block (``scripts/scan_shift.py`` on this
database with ``lane_s8``'s routed netlist in every lane) flushes all 27
chains and 22,262 scan flip-flops::

    dve: 22262 scan flops, 22262 on chains, 27 chains
    scan shift: PASS
