=====================
lane_s9 and lane_s10
=====================

Both runs start from ``lane_s8`` (lane RTL of commit 917c7cf, the same
netlist and floorplan) and stop at global routing, where ``lane_s8`` lost
683 ps of setup slack between the tree (+0.4 ps after repair) and the
global route (-610.5 ps). They were judged there, before any detailed
routing.

Where the slack went
====================

On ``lane_s8``'s global-route database, the same cells timed with the
placement estimate give -54.7 ps and with the global routes -610.5 ps. The
worst register-to-macro path shows both parts of the loss::

    placement estimate                       global route
    clock network delay (launch)   521.7     clock network delay (launch)   839.2
    .../place7542/Y -> wd_in[31]  34.0 fF    .../place7542/Y -> wd_in[31]  61.9 fF
                     81.2 ps, slew 185 ps                    376.4 ps, slew 848 ps
    clock network delay (capture)  425.4     clock network delay (capture)  575.5
    slack                         +215.9     slack                         -605.2

The tree's upper nets carry four times the wire that the placement estimate
gives them. ``clknet_0_clk_regs`` joins three pins 71 um apart at y 70 um,
just below the macro row. Its global route leaves that row on M5, runs along
the bottom of the lane on M4 (y 13 um) and climbs back, and its wire
capacitance is 45.1 fF against 10.2 fF estimated. ``clknet_2_1_0_clk_regs``
has 39.1 fF against 9.2 fF. The launch registers sit on the longest of these
detours, while the macros' clock pins hang one level up the tree, so the
register-to-macro paths lose 150 to 300 ps of skew. Most data paths into
the banks' write pins take long detours too.

Clock on M4 and M5 (lane_s9)
============================

``lane_s9`` holds the clock nets to M4 and M5 at global routing
(``DVE_CLOCK_LAYERS``, ``set_routing_layers -clock``) and routes with
``-resistance_aware``. The clock's wire moved off M2 and M3, but the launch
latency did not change:

=========================  =====================  =====================
Clock wire (guide spans)   ``lane_s8``            ``lane_s9``
=========================  =====================  =====================
M2 and M3                  45,201 um              16,915 um
M4 and M5                  30,200 um              71,332 um
launch latency, worst      839.2 ps               841.0 ps
=========================  =====================  =====================

So the loss is not the layers' resistance but the length of the detours,
which come from a horizontal M4 that is full across the middle of the lane.

Cells over the whole lane (lane_s10)
====================================

The placement of ``lane_s8`` packed the logic to the placer's density of
0.55 in the west and middle and left the south-east fifth of the lane empty
(``lane_s8_place.png``). The standard cells fill 43.4% of the area that the
macros leave (11,742 of 27,069 um2), so ``lane_s10`` places again at a
density of 0.47, with the clock settings of ``lane_s9``. The cells then
cover the whole lane (``lane_s10_place.png``).

.. image:: lane_s8_place.png
   :alt: lane_s8 placed at a density of 0.55, south-east fifth empty

.. image:: lane_s10_place.png
   :alt: lane_s10 placed at a density of 0.47, the cells over the whole lane

=======================  ==============  ==============  ==============
                         ``lane_s8``     ``lane_s9``     ``lane_s10``
=======================  ==============  ==============  ==============
slack placed             +72.3 ps        (``lane_s8``)   +50.4 ps
slack after the tree     +0.4 ps         (``lane_s8``)   +0.1 ps
hold after the tree      -35.8 ps        (``lane_s8``)   -37.2 ps
overflow, global route   84              49              23
WNS, global route        -610.5 ps       -590.4 ps       -362.8 ps
TNS, global route        -440.8 ns       -420.5 ns       -140.4 ns
=======================  ==============  ==============  ==============

The detours shrank but did not go: ``clknet_0_clk_regs`` still has 36.4 fF
against 10.1 fF estimated, and the worst launch latency is 782.0 ps against
a macro capture of 504.2 ps. The worst endpoints are now bank 3's write data
(``wd_in[48]``, -362.8 ps).

Not run: detailed routing of either, and any repair after global routing.
The density of 0.47 and the global-route settings are kept for the next
run.
