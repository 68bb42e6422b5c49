=======
top_s13
=======

``top_s11``'s flow on the current top RTL, synthesized afresh on a new
machine, with ``lane_s22``'s views, 4 threads. Synthesis took the views of
``lane_s22``'s floorplan and placement took those of its placement
(``place_views``). The tree and global route take the views written after
``lane_s22``'s tree (``cts_views``, one corner a session); the placed and
tree-stage abstracts (LEF) are byte-identical, only the Liberty views
differ.

Floorplan
=========

The first floorplan, against the lane's floorplan views, stopped in the
constraints check: the lane at its floorplan has no scan chains yet, so its
view has no arc to ``scan_out``, and the top's 24 ``scan_out`` ports came
out unconstrained::

    Error: floorplan.tcl, 5 constraints: check_setup is not clean (24 findings)

Floorplan views serve the top's synthesis only (``make top-netlist``). The
floorplan ran again with the placed views.

Placement
=========

=====================================  ==============================
Figure                                 ``top_s13``
=====================================  ==============================
die                                    324.00 x 853.20 um (2.63:1), 276,436.8 um2
standard cells placed                  96,405 (``top_s11``: 96,431)
SLVT share (own check)                 9.7%, 7,919 of 81,609 cells
floorplan check                        pass
setup at placement (flow's metric)     +30.53 ps
hold at placement                      -0.48 ps
=====================================  ==============================

The spine's regions and the outstanding table's bands came out as in
``top_s11`` (1,323 table buffers removed, the same band rows).

Tree
====

The first tree ran against the placed views, which ``top_s10``'s record had
already found unfit for it: a placed lane has no clock tree, so its view
gives ``clk`` the whole lane's clock load. The tree builder added 9,134
delay buffers, legalization then moved cells by up to 54.9 um (HPWL +14%),
and the stage's metrics report had not ended after 90 minutes. It was
stopped and thrown away, and the tree ran again from the same placement
against the tree-stage views (``do-cts do-5_1_grt``). Global placement is
not timing-driven in the top, so it does not depend on the views
(``top_s8e``, ``top_s8f``); the repair after it read the placed views.

Against the tree-stage views the tree builder added 779 delay buffers.

=====================================  ==============================
Figure                                 ``top_s13``
=====================================  ==============================
setup, hold after the tree's repair    +0.1 ps, -138.8 ps (``top_s11``:
                                       -64.9 ps, -163.9 ps)
setup skew in the tree's report        ``clk`` 435.1 ps (a scan lock-up
                                       latch against a lane's clock pin),
                                       ``aclk`` 122.4 ps (a clock gate)
overflow, first global route           34 (M2 4, M3 1, M4 2, M6 27);
                                       ``top_s11``: 33
=====================================  ==============================

Global route
============

The stage took 76 minutes on four threads and 5.4 GB at its peak.

=====================================  ==============================
Figure                                 ``top_s13``
=====================================  ==============================
setup repair's own last figure         -17.6 ps, one endpoint
                                       (``u_lane5/fill_data[1]``)
setup in the stage's report            -129.0 ps (TNS -329.7 ps),
                                       ``u_fill_return/fill_data[138]``
                                       into ``u_lane5``'s fill pin
hold in the stage's report             -137.2 ps, ``u_lane2`` into the
                                       scan lock-up latch
                                       ``scan_lockup_exit_10``, left to the
                                       ECO
standard cells                         110,953 (``top_s11``: 110,892)
global route wirelength                1,792,578 um (``top_s11``:
                                       1,787,744 um)
=====================================  ==============================

``top_s11`` read +0.26 ps at the same point against ``lane_s17``'s tree
views. The fill bus into the farthest lane is the path that ``top_s10``
and ``top_s11`` also had at their limit; its 111 ps lost between repair
and the stage's report (legalization and the incremental route after
repair) was not analysed. The top was not routed in detail: no lane of
the current flow has a routed database to take its views from.
