============
top_s8, s8b
============

The netlist of ``top_s6`` (top RTL of commit 917c7cf) on the designed west
spine (the specification, section West spine), with the routed lanes of
``lane_s11e`` as views at every stage. Global routing in ``top_s6`` left
15,983 overflows on M3, M5 and M7 in the west spine between y 300 and 400
um, where the outstanding table stood at the placer's full density and every
bus to the far lanes crossed it. The cut at y 350 um was crossed by 2,384
nets, 854 of them the table's own. The spine's units now stand in regions
in the order of the flow, the contexts split between the arbiter and line
setup, and a corridor is kept for the buses to the lanes::

    top spine: table     22109 cells    3753 um2, 1.08 124.20 39.85 318.06
    top spine: return     2325 cells     416 um2, 1.08 318.06 39.85 339.66
    top spine: crossing   9800 cells    1680 um2, 1.08 339.66 39.85 426.60
    top spine: arbiter   13268 cells    2535 um2, 1.08 426.60 39.85 557.55
    top spine: decoder    2820 cells     628 um2, 1.08 557.55 39.85 590.22
    top spine: setup     21136 cells    3152 um2, 1.08 590.22 39.85 753.03
    top spine: 332 pins beside crossing, 339.66 to 426.60 um
    top spine: 67 pins beside decoder, 557.55 to 568.80 um

top_s8
======

The regions were kept through detailed placement. Placement missed by
122.9 ps (TNS -991.7 ps) on 23 endpoints, all of them the table's read from
the fill return's one-hot select into ``fill_slot`` and ``ready_slot``. The
select's buffers stood outside the table, in the corridor and the channels,
because the detailed placer keeps every cell that is not in a region's group
out of the region, whatever the region's type. The clock tree then stopped::

    [INFO DPL-0034] Detailed placement failed on the following 1599 instances:
    [INFO DPL-0035]  clkbuf_0_u_fill_arbiter\/u_table\/g_entry\[113\].g_lane\[4\].lane_clk
    [ERROR DPL-0036] Detailed placement failed.

The regions now steer only the global placement and are removed after it
(``flow/dve/global_placed.tcl``). The span pair fences stay. The spine
script and the release stop on a database that lacks what they need, each
seen once::

    top spine: no span pair fences to stand beside          (2_1_floorplan.odb of top_s8b)
    top spine: the units reach 329.1 um below the core      (spine utilization 0.2)
    global placed: no spine regions to release              (3_3_place_gp.odb of top_s6)

top_s8b
=======

Between the two runs the top's scan stitching changed in the checkout
(chains through the lanes, with lockup latches into the lanes' ``scan_in``),
so ``top_s8b`` differs from ``top_s8`` in its scan nets as well.

Placement::

    Design area 223762 um^2 82% utilization.
    worst slack max -67.5
    tns max -1416.7
       -67.5    30 u_decoder/u_queue/read_select[*] -> u_line_setup/g_row[*].addend[*]
       -63.3    15 u_decoder/u_queue/read_select[*] -> u_line_setup/g_row[*].factor_m[*]
    floorplan_check: PASS

The worst paths are the queue pop into line setup's operand registers, whose
select reaches 90 loads through two buffers. The table read meets timing.

The tree was built with the hold margin set to -1,000 ps on the command
line, because hold repair in a first attempt found 13,385 endpoints (worst
-428.5 ps, from the lanes into the pixel merge) and was stopped after about
180 passes. Hold is therefore not judged here. The step's own report::

    Clock clk
     1565.8 source latency scan_lockup_entry_8/CLK v
     -580.8 target latency u_lane2/clk ^
    worst slack max -281.6
    tns max -11976.2

A separate timing session on the written database, with placement
parasitics, reads the worst endpoint 120 ps lower than the step did, and
lists the functional paths behind the lockup latches::

       -401.4     4 scan_lockup_entry_*/Q -> u_lane2
       -195.0    20 u_fill_arbiter/u_table/decide_id[*] -> u_fill_return/fill_slot[*]
       -184.6   161 u_fill_return/credit[*] -> u_fill_return/fill_data[*]
       -159.1     1 u_fill_return/fill_valid[*] -> u_lane4
       -155.8    18 u_fill_arbiter/u_table/decide_id[*] -> u_fill_arbiter/u_table/g_entry[*].u_position_gate/u_icg/ENA
       -113.4    15 u_fill_arbiter/m_request[*] -> u_fill_arbiter/u_table/g_open[*].u_open_gate/u_icg/ENA

Global route, three overflow iterations as in ``top_s6``, 19 minutes on four
threads and 5.2 GB::

    M2             1695804        353872           20.87%             1 /  0 /  1
    M3             2294936        994026           43.31%             0 /  2 / 63
    M4             1735692        381521           21.98%             1 /  0 /  3
    M5             1683383        686208           40.76%             0 /  2 / 23
    M6             3110257        185294            5.96%             2 /  0 / 82
    M7             5098570        470392            9.23%             0 /  2 /  6
    Total         15618642       3071313           19.66%             4 /  6 / 178

Of the 175 overflows that the congestion report places, 81 lie on vertical
layers in the east spine beside lanes 3 and 4 (y 450 to 600 um), 83 on M6
over the lanes, 10 on M7 over the lanes and 1 in the west spine's units. The corridor and the units' regions
carry the buses to the far lanes without overflow.

==========================================  ==================  ==================
Figure                                      top_s6              top_s8b
==========================================  ==================  ==================
worst setup at placement                    -368.1 ps           -67.5 ps
TNS at placement                            -22,516 ps          -1,417 ps
worst setup after the tree (step's report)  -225.6 ps           -281.6 ps, scan lockups
worst functional setup after the tree       -225.6 ps           -195.0 ps
arbiter's product path, placement           -368.1 ps           +228.9 ps
return FIFO clock-gate enables, tree        -225.6 ps           +328.8 ps
global route overflow                       15,983              178
M3 / M5 / M7 overflow                       7,131 / 4,375 /     63 / 23 / 6
                                            4,105
==========================================  ==================  ==================

``top_s6`` took the lanes of ``lane_s7`` and ``lane_s7b`` and an earlier scan
stitching, so the two columns differ in more than the floorplan. Setup at
global route was not repaired (``SKIP_INCREMENTAL_REPAIR``), and reads
-329.9 ps at the lockup latches and -260.2 ps on the return FIFO's read into
the fill bus register. Not checked: hold, the detailed route (not run at the
top), IR drop and the scan chains, which were being restitched.

.. image:: top_s8_place.png
   :alt: top_s8b placed: the spine's units stacked from the table in the south to line setup in the north, with the corridor east of them
