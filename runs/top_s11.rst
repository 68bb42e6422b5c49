=======
top_s11
=======

The top with ``top_s10``'s synthesis (top RTL of commit 917c7cf, copied, not
run again), the outstanding table placed in bands by lane (commit 27aa372)
and clock gates also cloned by spread (commit 2b86052), 4 threads. The lane
views are ``lane_s17``'s after its tree (``cts_views``) from the floorplan on,
as the logs of ``top_s10`` show for its final pass. Judged at global route.
It was not routed in detail.

Cause
=====

In ``top_s10`` every vertical track of the west spine was in use at y 174 to
185 um, and half of the 2,970 route guides across y = 180 um were the
table's own nets. The table reads each lane's destination bit and slot out
of all 128 entries through AND-OR trees, and synthesis pairs the entries in
those trees in no order. Of the 1,498 first-level AND-OR cells, 1,341 join a
pair of entries that no other bit joins. The placer therefore kept each
lane's trees together in bands and spread every entry over 130 to 160 um of
height, so that its lookup select, write enables, gated clocks and scan links
all ran vertically.

Keeping each entry's cells together, the first fix weighed, would have spread
every tree instead. A one-dimensional model of ``top_s10``'s netlist (cells of
16 groups of 8 entries fixed by group, the others moved to the median of
their nets) gave 593 table nets across y = 180 um and 1,067 across
y = 230 um, against 765 and 776 as placed. Two more contributors came with
the spread. Synthesis had split each entry's lookup select into buffers of
ten loads drawn from every lane (1,323 buffers in the table), and the tree
builder put three buffers under each six-register lane gate, so that 352 of
the 394 clock nets across y = 180 um after the tree were under the table's
gates.

Fix
===

The table stands in seven bands of its old region. Each of six bands holds
one lane's destination and slot registers with their gates and read trees,
and a shared band at the north end, beside the fill return and the arbiter,
holds the busy and position bits, the merge window and the decoders. A gate
joins a lane's band when the registers of its fan-in and fan-out cones
inside the table belong to that lane alone. The table's buffers are removed
before global placement, and repair after placement buffers those nets again
by location. Like the spine's other regions, the bands steer global
placement only. ``DVE_GATE_SPAN`` = 20 splits any gate whose registers
spread over more than 20 um, as in the lane.

::

    top spine: 1323 buffers of the outstanding table removed
    top spine: table_lane0   2260 cells     419 um2, 1.08 128.25 39.85 150.12
    top spine: table_lane2   2261 cells     420 um2, 1.08 171.99 39.85 193.86
    top spine: table_shared   7221 cells    1134 um2, 1.08 259.47 39.85 318.06
    gate_clone: 279 gates with over 16 sinks or over 20 um of spread, 1809 clones of ICGx3_ASAP7_75t_L added

Two attempts came first and were stopped. In the first, the placer's
congestion estimate kept falling (2.10 to 1.20), its inflation loop ran seven
rounds where ``top_s10``'s stopped after one, and the cells outside the
regions, restarted from the loop's snapshot at an overflow of 0.79, had not
converged after 2,700 iterations, at 3.5 times ``top_s10``'s wirelength.
Global placement now runs without the routability loop. In the second, the
shared band stood between lanes 2 and 3, 250 um from the arbiter's request
register, and the request key's compare with the merge window missed by
118.3 ps at placement (TNS -8,524 ps). The stage logs of both attempts were
overwritten by the third.

Count before the run
====================

The same model with the table in these bands and its buffers merged into
their nets gave 200 table nets across y = 180 um. With about 300 more for
the nets inside lane 2's band, which that cut crosses, and ``top_s10``'s
other crossings there less its gated trees (about 1,150), about 1,650
guides were expected against the spine's 3,333 vertical tracks. After the tree, the nets whose pin boxes span y = 180 um in
the spine were 1,416 (2,371 in ``top_s10``), or about 1,770 guides at
``top_s10``'s ratio of guides to pin boxes. The global route gave 1,801.

Results
=======

::

    [INFO GRT-0096] Final congestion report:
    M2             1692599        309565           18.29%             2 /  0 /  3
    M3             2292237        923065           40.27%             2 /  1 /  3
    M6             3111253        134967            4.34%             1 /  0 / 27
    Total         15610878       2774903           17.78%             5 /  1 / 33

No overflow is left in the band. The 33 of the first route lie at the lanes'
edges on M6 and in the spine at the lanes' west edge (pair wiring at the
channel mouths), with one at the fill return. The most used cut of the
spine is now the crossing region at y = 340 um (79.7%, 78.9% in
``top_s10``).

====================================================  =============================  =============================
Figure                                                ``top_s10``                    ``top_s11``
====================================================  =============================  =============================
overflow, first global route                          773 (M2 17, M3 345, M4 29,     33 (M2 3, M3 3, M6 27)
                                                      M5 226, M6 80, M7 76)
overflow in the stored grid, end of the stage         362                            23 (M2 1, M4 1, M6 21)
route guides across y = 180 um in the spine           2,970                          1,801
of which the table's own                              1,487                          605
of which clock                                        530                            157
vertical tracks in use at y = 180 um                  3,288 of 3,333 (98.6%)         2,462 (73.9%)
lane gate's registers, height (median, 90%)           17.6 um, 35.9 um               5.9 um, 12.4 um
table nets across y = 180 um at placement (pin box)   765                            302
gated table nets across y = 180 um after the tree     352                            69
gate clones                                           1,212                          1,809
setup after the tree's repair                         -6.1 ps                        -64.9 ps (TNS -71.7 ps)
hold after the tree                                   -148.3 ps                      -163.9 ps
setup at global route (stage report)                  -63.2 ps (TNS -231.7 ps)       +0.26 ps
hold at global route                                  -217.1 ps                      -149.3 ps
standard cells after placement, tree, global route    96,944, 107,917, 108,588       96,431, 110,131, 110,892
global route wirelength                               1,864,081 um                   1,787,744 um
====================================================  =============================  =============================

Setup at placement reads -51.2 ps in the flow's report, on the lock-up latch
into ``u_lane3/scan_in[3]``, a path that the flow's constraints make false
only once the chains exist. After placement's repair the next functional
endpoints were ``u_lane5/fill_data[181]`` at +30.5 ps and the table's
``spare[0]`` at +32.9 ps. Hold at global route is left to the ECO, as in ``top_s10``.

Open
====

After the tree ``u_lane5/fill_data[183]`` misses by 64.9 ps where ``top_s10``
missed by 6.1 ps. The wire is the same (671 ps), but the fill return's
register is clocked 88 ps later (798.6 ps against 710.3 ps) and lane 5's
clock pin 29.5 ps later. The tree has 2,693 sinks on ``clk`` (2,122), most of
the increase being the new clones. Why the insertion delay rose was not
analysed. Repair at global route met the path.

Not checked: the structural proof of the scan exceptions
(``scripts/scan_paths.tcl``) and equivalence after the table's buffers were
removed, detailed routing and sign-off. The synthesis is ``top_s10``'s, so
RTL changes on the main line since commit 917c7cf are not in this run. The
band check in ``flow/dve/spine.tcl`` was seen to fail once, on a netlist
whose table had no buffers left.
