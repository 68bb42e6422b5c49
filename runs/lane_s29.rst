========
lane_s29
========

The lane from the RTL of this layout pass (commit e02436b for the lane's
RTL: the request queue of eight lookups), synthesized, placed, clocked and
routed anew, since no database of the earlier passes was at hand. The flow
is that of ``lane_s28`` (split nets over the input leaves, delay cells at
the pins in the ECO) with one fix to the edge registers.

Outline and placement
=====================

The request queue of 32 requests that was tried first grew the cells to
11,754 um2 and the outline at 53% to 269.68 x 136.08 um (36,698 um2 against
the 35,300 um2 bar), and its floorplan failed the supply-rail check (a VSS
rail at y 91.8 um with 43.2 um between vias). The queue of eight lookups
takes 10,782 um2 of cells against 10,839 um2 before (534a282, same
floorplan script), and the outline is 262.71 x 132.84 um (34,898.4 um2,
52.8% planned).

Detailed placement stopped twice on the edge-distance check: the register
of ``fill_credit`` stood 121.6 um from its pin. Timing-driven global
placement had put two buffers (``place9826`` and ``u_window/place10613``)
between the pin's buffer and the register's inverter, so the set-down after
global placement, which follows three cells from each pin, never reached
the register. The placer's buffers no longer count as a step (commits
aa45567 and 60c6c96). Placed: 865 port registers, mean 5.7 um from their
pins, farthest 12.6 um.

Tree and global route
=====================

Tree step (6 threads): the input leaves' nets split as in ``lane_s28`` (5
nets, 14 buffers). Its hold repair inserted 1 cell where ``lane_s28``'s
inserted 2,805, so hold at 2,142 endpoints is left to the ECO.

Global route (6 threads, 56 min, 1,734 s of it in setup repair): 52
overflows (M2 32, M4 19, M3 1), setup -121.4 ps, TNS -4.69 ns, 1,136 hold
endpoints. The worst path runs from ``u_front/u_derivatives/gradient_y[13]``
to ``derivative_y_high[35]``::

    clknet_0_clk_regs (net)
                194.46   64.76  301.61 ^ clkbuf_1_0_0_clk_regs/A (BUFx12f_ASAP7_75t_L)
    ...
                 19.11    1.45  562.41 ^ u_front/u_derivatives/gradient_y[13]$_DFF_P_/CLK
    ...
                 16.19    0.71 1545.13 ^ u_front/u_derivatives/derivative_y_high[35]$_DFF_P_/CLK
                                -121.43   slack (VIOLATED)

The launch hangs under the register tree's west half and is clocked 139 ps
after the capture under the east half. The root net of the register tree
(``clknet_0_clk_regs``, 48.2 fF) reaches ``clkbuf_1_0_0_clk_regs`` with a
194.5 ps edge and 64.8 ps of wire delay with global-route parasitics, where
the placement estimate gave it a 27.7 ps edge, and ``clkbuf_1_1_0_clk_regs``
with a 147.7 ps edge. This is the net that ``lane_s28``'s final report
showed with a 214.7 ps edge. Repeaters on the root net's two branches, or
its route on M4 and M5, are the fix for the next run; none was tried here.

Detailed route and sign-off
===========================

Detailed route (10 threads, 53 min, 32.5 GB): 0 violations after 13
iterations. The final report read -137.9 ps, from ``u_tags/prior_valid[0]``
into ``row_pending[29]``, under the same west root net, and 1,201 hold
endpoints.

The ECO (``lane_s29_eco``, 12 threads) left 765 endpoints under the hold
margin after repair and put delay cells at 173 of their pins. Its estimate
with placement parasitics: hold -48.7 ps, setup -37.9 ps; 2,702 cells
changed, 9,909 nets to route again. Its detailed route stood at 3,295
violations after four iterations, 45 minutes in, and was stopped so that
the lane's sign-off could finish in the session. It is not signed off.

``signoff run signoff/dve_lane.toml -D variant=lane_s29 -j 6 --record``
(commit 9a8431d), verdict FAIL:

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -137.9 ps at SS (580 of 24,363 endpoints),
                       hold -77.3 ps at FF (1,171), open
clocks                 port skew 81.7 ps at SS (388 of 873 registers over
                       56.1 ps), open; clock slew passes
electrical             76 slew misses at SS (worst 0.503 ns), open
mutants                25 of 30 (bar 26), 20 of 20 in control logic: fail
routing                0 violations; failed only on the pending row
                       ``dve_lane:routing``, which no longer applied and is
                       removed
lvs, drc, ir           pass (IR 0.65%)
gatesim, equiv, rtl    pass
power                  69.9 mW on the workload
=====================  ====================================================

Against ``lane_s25_eco2`` (earlier RTL, after its ECO): setup -93.2 ps,
hold -42.8 ps, port skew 64.9 ps, one routing marker. The setup miss here
comes from the register tree's root net, and the hold miss from the ECO
that did not finish. The new survivor 27 is the request queue's free count
(``runs/bench.rst``).
