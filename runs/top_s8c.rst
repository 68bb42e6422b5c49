=====================
top_s8c to top_s8g
=====================

The floorplan of ``top_s8b`` placed against two lane views that have the
same pins and outline: the routed lane after its hold ECO (``lane_s11e``,
runs ``top_s8c`` and ``top_s8e``) and before it (``lane_s11``, runs
``top_s8d`` and ``top_s8f``). Their LEF files agree up to the obstructions.
All four runs took one copy of the scan stitching script, because it was
being changed in the checkout while they ran.

Timing-driven global placement
==============================

The committed flow placed the two views 247 ps apart::

    top_s8c (lane_s11e)   worst slack max -66.11    tns max -119.68
    top_s8d (lane_s11)    worst slack max -313.33   tns max -28136.70

The databases of both runs are identical through pin placement (the same
checksum for ``2_1_floorplan.odb`` and ``3_2_place_iop.odb``), and the global
placer's iterations agree line for line until its first timing-driven pass.
That pass repairs the netlist and then removes buffers by slack, and slack at
the lane pins comes from the lanes' views. One buffer differed::

    top_s8c       final |     -0.6% |    7045 |     5715 |         0
    top_s8d       final |     -0.6% |    7045 |     5716 |         0
    top_s8c   [INFO GPL-0108] Timing-driven: repair_design, gpl delta gcells: 5715 (+7.90%)
    top_s8d   [INFO GPL-0108] Timing-driven: repair_design, gpl delta gcells: 5716 (+7.90%)

From there the placements part. In ``top_s8d`` the outstanding table's
writes and reads miss by up to 313.3 ps (79 endpoints from ``d_slot`` into
the entries), paths that touch no lane, while in ``top_s8c`` every
functional path meets and only the scan ports miss (-66.1 ps, a table flop
into ``scan_out``).

Placement without timing
========================

With ``GPL_TIMING_DRIVEN = 0`` (now in ``flow/dve/config.mk``) the global
placement does not read the lanes' timing, and both views give the same
database (checksum ``4f694de3b73de492e527`` of ``3_3_place_gp.odb``). Only
the repair after it, which sizes for the lane pins' capacitance, differs::

    top_s8e (lane_s11e)   worst slack max -178.29   tns max -18698.97
    top_s8f (lane_s11)    worst slack max -179.95   tns max -19032.92

=========================  ==============  ==============  ==============  ==============
Figure                     top_s8c         top_s8d         top_s8e         top_s8f
=========================  ==============  ==============  ==============  ==============
lane views                 ``lane_s11e``   ``lane_s11``    ``lane_s11e``   ``lane_s11``
timing-driven              yes             yes             no              no
worst setup at placement   -66.1 ps        -313.3 ps       -178.3 ps       -180.0 ps
TNS at placement           -120 ps         -28,137 ps      -18,699 ps      -19,033 ps
design area with lanes     223,840 um2     223,907 um2     224,532 um2     224,532 um2
=========================  ==============  ==============  ==============  ==============

The two views now agree within 1.7 ps. The price is the placed slack: in
both runs the worst paths are the synchronized main reset
(``u_main_reset/q``) into the table's registers with a synchronous reset
(``open_lanes``, ``busy``, ``spare``; 88 endpoints below -100 ps), which the
timing-driven pass used to buffer. The synchronizer stands beside the
decoder (y 544.6 um), 420 um from the table's south end. In ``top_s8e`` the
merge compare meets with +158.3 ps, the arbiter's product path with
+324.3 ps and the return FIFO's clock-gate enables with +586.3 ps (ideal
clocks).

top_s8g
=======

The main reset synchronizer now stands in the crossing's region, whose north
edge is the middle of the block, with the committed flow otherwise as in
``top_s8e`` (lanes of ``lane_s11e``)::

    top spine: crossing   9804 cells    1681 um2, 1.08 339.66 39.85 426.60
    Design area 224538 um^2 82% utilization.
    worst slack max -7.07
    tns max -7.07
        -7.1     1 u_fill_return/fill_data[*] -> u_lane5

One endpoint misses, the fill bus register into the farthest lane. The merge
compare meets with +151.8 ps, its window's clock-gate enables with +143.5 ps,
the arbiter's product path with +317.2 ps and the return FIFO's clock-gate
enables with +592.1 ps (ideal clocks).

Not checked: ``top_s8g`` was placed against one lane view only. Its global
placement reads no timing, as ``top_s8e`` and ``top_s8f`` show, but the
pair was not repeated on it. None of ``top_s8c`` to ``top_s8g`` was taken
through the tree or global routing.
