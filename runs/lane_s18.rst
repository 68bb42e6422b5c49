========
lane_s18
========

``lane_s17``'s synthesis, floorplan and placement (copied, the flow's
placement has not changed since), with the tree and global route of the
flow of commit 00fc67d: clock gates also cloned while their registers
spread over more than 20 um (``DVE_GATE_SPAN``). The branch balance at
global route (``flow/tree_balance.tcl``) was switched off in this run
(``DVE_TREE_BALANCE_CELL`` empty), since its first version took 15 minutes
for each buffer that it inserted and was stopped; it was then rewritten and
tried on ``lane_s17``'s global route instead (below). 6 threads.

Tree
====

=====================================  ==================  ==================
                                       lane_s17            lane_s18
=====================================  ==================  ==================
gates cloned, clones added             93, 458             101, 762
sinks of the gates' tree               600                 904
hold endpoints before the tree repair  2,426               2,467
setup and hold after the tree repair   +0.5 ps, -46.9 ps   +0.8 ps, -40.1 ps
=====================================  ==================  ==================

Global route
============

Overflow 74 (102 in ``lane_s17``). Mean early arrival at the fast corner
with global-route parasitics, before setup repair::

                 gated      free       offset
    lane_s17     378.2 ps   306.4 ps   +71.8 ps
    lane_s18     361.2 ps   343.2 ps   +18.0 ps

The offset between the gated and the free registers, the cause of most of
``lane_s17``'s hold endpoints, falls to a quarter with the gates split by
spread. Within the free tree the east half (branches at 314 to 325 ps)
stays ahead of the west half (347 to 370 ps), and one split branch of 138
registers arrives at 420 ps.

Setup repair at global route started from -241.2 ps (1,459 endpoints,
the worst at bank 1's write data; -254.7 ps in ``lane_s17``). It had
reached -74.4 ps after 790 iterations, with bank 1's write data still the
worst, when the session that ran it ended, and it was not run again. The
run has no global-route database.

Branch balance, tried on lane_s17
=================================

On ``lane_s17``'s global route (routed again in the trial, one thread),
the rewritten balance put 109 BUFx12f buffers on 32 branches of the
register tree in a few minutes and moved the free registers' mean from
312.2 to 342.8 ps against the gated registers' 387.5 ps (offset 75.3 to
44.7 ps). It aimed at 24 ps with 16 ps a buffer, and a buffer gave about
9 ps, which the script now uses. The worst hold before repair went from
-153.5 to -116.8 ps; the worst setup after it was -184.4 ps, before any
setup repair, and was not read before it.

Not run: detailed routing, the ECO and sign-off of this run.
