=======================
lane_s15 and lane_s16
=======================

``lane_s14``'s flow with the fill bus's port cells set down beside their
pins after global placement rather than held during it (``DVE_EDGE_LATE =
fill_*``, flow of commit e399863; ``lane_s16`` ran the flow of 4d7c137, whose
later change acts only on the ECO). A region that held the reorder window in
a band under the bank pairs broke the global placer in ``lane_s15``'s first
tries (negative utilization, GPL-0301 and GPL-0307), so it was dropped.

``lane_s16`` is the same flow run again from an empty build folder on a new
machine, at the same thread count (8), to show that the flow repeats. Its
figures equal ``lane_s15``'s at every stage that both reached:

=====================================  ==============  ==============
                                       ``lane_s15``    ``lane_s16``
=====================================  ==============  ==============
worst setup at placement (ideal)       +47.1 ps        +47.14 ps
port registers, mean / farthest        not recorded    5.6 / 12.0 um
setup after the tree's repair          +0.5 ps         +0.5 ps
hold after the tree's repair           -46.9 ps        -46.9 ps
global route overflow                  102             102
setup at global route, before repair   -254.7 ps       not read
setup during repair, last seen         -102 ps         -102.2 ps
=====================================  ==============  ==============

Overflow per layer in ``lane_s16`` (the same total as ``lane_s15``)::

    M2    62.86%    71
    M3    48.41%    14
    M4    51.29%    13
    M5    19.95%     4
    Total 45.85%   102

``lane_s16``'s port registers: 865, mean 5.6 um from their pins, farthest
12.0 um, none over the placement check's 15 um.

Neither run finished its setup repair at global route: each session ended
while it ran (``lane_s16`` at 16:20 UTC, still at -102.2 ps, StTNS -70.1 ns,
1,855 endpoints, the worst at ``span_dv_q[4]``, the span input registers
behind their hold cells). Neither was routed in detail.

Conclusion: setting the fill cells down after global placement took the
bank-write data off the worst list but left more overflow than ``lane_s14``
(102 against 17, 71 of them on M2) and a worse start at global route. The
span inputs, with two hold cells each, now lead. Neither of ``lane_s13`` to
``lane_s16`` is within 5% of the period at global route, so none of them
meets the rule for starting a detailed route.
