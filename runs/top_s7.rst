======
top_s7
======

The netlist of ``top_s6`` (top RTL of commit 917c7cf) with the lanes'
views of ``lane_s8``, on the corrected grid: the lanes' halo one row short
above and below, M8 and M9 straps at 10.8 um and via stacks of six rows
from M8 down to M5. The placement density went from 0.60 to 0.40, since the
spine's cells fill only 21.5% of the area that the lanes leave
(13,829 of 64,204 um2) and ``top_s6`` had packed them beside lanes 2 and 3,
where global routing overflowed. The run was stopped during the tree's
repair.

The floorplan check passes on the new grid, with no rail left without
vias, and the M6 pads of the via stacks are at most 0.454 um tall::

    rail_vias: VDD, 3072 rails on M2, longest stretch without a via 5.4 um, 0 over 10.8 um
    rail_vias: VSS, 3072 rails on M2, longest stretch without a via 5.4 um, 0 over 10.8 um
    VDD M6 via pads 9332, tallest 0.454 um, over 0.64 um: 0        (top_s6: 5030, all 1.574 um)

The lower density spread the span spine's pair registers along the west
spine, away from their lanes (``top_s7_place.png``). Placement missed by
515.6 ps (TNS -1,865 ps, against -368.1 ps and -22,516 ps in ``top_s6``),
the worst path a chain of eleven buffers from
``u_span_spine/g_pair[0].payload_q[170]`` to lane 0. After the tree, setup
repair started at -1,121.6 ps on lane 0's span inputs and was still at
-610.5 ps after 1,590 passes, so the run was stopped. The top keeps its
density of 0.60. A region for each spine pair beside its lanes, as the
record of ``top_s2d`` proposed, is still to be tried, and the grid goes
into the next top run.

.. image:: top_s7_place.png
   :alt: top_s7 placed at a density of 0.40, spine cells spread over the whole west spine
