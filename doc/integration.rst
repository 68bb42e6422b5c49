==============================
Guernsey-DVE integration notes
==============================

The block ``dve`` is the Guernsey-DVE engine, hardened in ASAP7 as one macro
with six copies of the hardened lane ``dve_lane`` inside it. It routes
signals on M1 to M7 and carries its supply on M8 and M9. The behaviour at the
ports is given in the Guernsey-DVE interface specification and is not
repeated here. These notes give what the chip needs to place, feed, time and
test the block.

The block is not signed off. Each figure below names the run that gave it,
and every figure of a layout run (``lane_s11e``, ``top_s6``, ``top_s7``)
will change with the final runs. Figures that rest on the typical-only SRAM
view are marked as estimates.

Views
=====

``make handoff`` gathers the views of each level from its routed database
into ``build/handoff/dve`` and ``build/handoff/dve_lane``, and stops if any
is missing.

===================================  ===========================================================
View                                 Content
===================================  ===========================================================
``dve.gds``                          merged layout, lanes included
``dve.lef``                          abstract with outline, pins, supply straps and obstructions
``dve_slow.lib`` and two more        timing model at the slow, typical and fast corner
``dve.v``                            routed netlist, with the lanes as ``dve_lane`` instances
``dve.spef``                         parasitics of the top, as extracted by the flow
``dve.sdc``                          constraints of the routed database, as the flow wrote them
===================================  ===========================================================

The views last gathered are those of ``top_s6``, whose layout holds the lane
of ``lane_s8``. The lane figures in these notes come from ``lane_s11e``, the
lane after its hold ECO, which has the same outline but other pin positions
(890 of its 900 signal pins moved). The next top run is placed against
``lane_s11e``.

Outline and pins
================

==============  ======================  ==========================================
Level           Outline (um)            Run
==============  ======================  ==========================================
``dve_lane``    263.034 x 132.84        ``lane_s11e``, the same since ``lane_s2``
``dve``         323.946 x 853.20        ``top_s6``
==============  ======================  ==========================================

The six lanes are stacked north to south with channels of 10.8 um, between a
west spine of about 50.7 um and an east spine of 8.1 um (Guernsey-DVE design
specification, section Block outline). The abstract of the block obstructs
M1 to M9 over its whole outline, so no chip signal may cross it. Its supply
pins are described under Power.

Block pins
----------

The signal pins are on M4 or M6 on the west and east edges and on M5 on the
south edge. The clock, reset, command, AXI4 and pixel pins lie in the middle
third of their edge (284.4 to 568.8 um), so the farthest lane is half the
stack away. The positions in the table are those of ``top_s6``. The flow now places the AXI4
and fabric pins beside the crossing and the command pins beside the decoder,
both inside the same third, so the positions within it will change.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - Group
     - Pins
     - Edge
     - Layer
     - Position in ``top_s6`` (um)
   * - clocks and resets
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - west
     - M4, M6
     - y 287.2 to 558.5
   * - raster commands
     - ``rc_valid``, ``rc_data[63:0]``
     - west
     - M4
     - y 558.1 to 568.7
   * - AXI4 read master
     - ``m_axi_*``, 330 pins
     - west
     - M4, M6
     - y 284.4 to 568.6
   * - pixels
     - ``px_valid``, ``px_data[191:0]``, ``px_late[2:0]``
     - east
     - M4, M6
     - y 284.5 to 566.1
   * - status
     - ``st_*``, 19 pins
     - east
     - M4, M6
     - y 426.0 to 428.4
   * - chains of lane i
     - ``scan_in`` and ``scan_out`` bits 4i to 4i + 3
     - east
     - M4
     - level with the south edge of lane i, y 1.2 + 143.64 i
   * - chains of the top
     - ``scan_in`` and ``scan_out`` bits 24 to 26
     - west
     - M4
     - y 14.6 to 737.2, beside the first and last flop of each chain
   * - test enables
     - ``scan_en``, ``test_mode``
     - south
     - M5
     - x 1.8 to 2.0

That is 405 pins on the west edge, 263 on the east edge and 2 on the south
edge. Chain pins are not on the south edge, because there they were up to
800 um from the flops at the ends of the chains, and the ``aclk`` chain
missed its scan budget (run ``top_s3``, -74.8 ps on ``scan_out[26]``).

Lane pins
---------

The lane's pins are held where ``lane_s11e`` placed them, because the top is
floorplanned against them.

===================  ========================================  =====  =====  ==================
Group                Pins                                      Edge   Layer  y in lane (um)
===================  ========================================  =====  =====  ==================
clock                ``clk``                                   west   M4     67.40
reset                ``rst_n``                                 west   M4     72.11
span bus             ``span_*``, 386 pins                      west   M4     5.5 to 130.5
fill bus             ``fill_*``, 269 pins with the credit      west   M4     67.8 to 132.0
row requests         ``miss_*``, 37 pins                       west   M4     34.9 to 61.7
pixels               ``lpx_*``, 196 pins                       east   M4     44.8 to 67.3
test                 ``scan_en``, ``test_mode``, ``scan_in``,  south  M3     x 1.9 to 248.6
                     ``scan_out``, 10 pins
===================  ========================================  =====  =====  ==================

The lane's abstract obstructs M1 to M5. In the block, the span and fill
buses run north and south on M7 over the west part of the lanes and branch
into each lane on M6 (Guernsey-DVE design specification, section Block
outline).

Clocks and resets
=================

=========  =========  ==========  ==========  =================  =================
Clock      Domain     func        shift       Setup uncertainty  Hold uncertainty
=========  =========  ==========  ==========  =================  =================
``clk``    main       1.122 ns    10 ns       35 ps              8 ps
``aclk``   fabric     1.000 ns    10 ns       30 ps              8 ps
=========  =========  ==========  ==========  =================  =================

The clocks are asynchronous to each other, and the chip needs no phase
relation between them. Each has its own tree inside the block, built from
its pin. The timing views carry the insertion delay from the pin as clock
tree path arcs, from the earliest to the latest register.

=============================  ============  ============  ============  =============
Insertion delay from the pin   slow (ps)     typical (ps)  fast (ps)     Run
=============================  ============  ============  ============  =============
``clk`` of ``dve``             634 to 667    500 to 565    422 to 512    ``top_s6``
``aclk`` of ``dve``            275 to 390    211 to 307    175 to 261    ``top_s6``
``clk`` of ``dve_lane``        378 to 689    294 to 615    245 to 569    ``lane_s11e``
=============================  ============  ============  ============  =============

The corners of the views are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C).

==============  ========  ==================  =================================================
Reset           Clock     Least low time      At the pin
==============  ========  ==================  =================================================
``rst_n``       ``clk``   8 ``clk`` cycles    asynchronous, two-flop synchronizer inside
``aresetn``     ``aclk``  16 ``aclk`` cycles  asynchronous, synchronizer inside, and gates
                                              ``m_axi_arvalid`` and ``m_axi_rready`` directly
==============  ========  ==================  =================================================

Both resets may be asserted and released at any time with respect to their
clocks. No port accepts a transfer while the logic behind it is in reset.
The lanes get the main reset already synchronized and registered by the top.

Reset of the main domain alone
------------------------------

Commands captured while ``rst_n`` is sampled low are ignored, and a command
at the first edge at which it is sampled high is accepted. A beat already
inside leaves on time if it is due before the reset starts and does not
appear if it is due 32 cycles or more after. A beat due in between does one
or the other. From 32 cycles after the reset starts, the pixel and status
outputs are zero until new beats leave. Every
context returns to its reset state, so beats are no-source pixels until a
FRAME_START applies a committed configuration.

The AXI4 port keeps running on ``aclk``. An address that is presented when
the reset starts stays on the port until it is accepted, the beats of every
burst issued before the reset are taken with ``m_axi_rready`` high and
discarded, and no new address is issued until all of them have returned.
Pixels of new beats may be late until that drain ends. The exact cycle rules
are in the Guernsey-DVE interface specification, section Resets.

Reset of the fabric domain alone
--------------------------------

``m_axi_arvalid`` and ``m_axi_rready`` are low for as long as ``aresetn`` is
low, without waiting for a clock edge. The fabric behind the port must be
reset with it, because the block cancels every outstanding burst and expects
no beat of one after ``aresetn`` rises. Pixels that waited for the cancelled
rows leave late, and later lookups request the rows again. Commands, pixel
timing, contexts and status carry on, and the reset sets no fill error.
``m_axi_arvalid`` rises again no earlier than the second ``aclk`` edge at
which ``aresetn`` is sampled high.

When both resets are low together, both domains start from reset and no
drain is needed.

Port budgets
============

The budgets are maximum external delays, with a minimum of 0, counted from
the mean arrival of the clock at the block's port registers. The Liberty
arcs count from the clock pin and include the insertion delay. Every input is
timed with a ``BUFx2_ASAP7_75t_L`` driver and every output with a 10 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - In ``shift``
   * - ``rc_valid``, ``rc_data``
     - ``clk``
     - 500
     -
     - the same, at 10 ns
   * - ``px_*``, ``st_*``
     - ``clk``
     -
     - 560
     - the same, at 10 ns
   * - ``m_axi_*``
     - ``aclk``
     - 450
     - 450
     - the same, at 10 ns
   * - ``scan_in`` and ``scan_out`` 0 to 25
     - ``clk``
     - 450
     - 450
     - 5,000 each way
   * - ``scan_in[26]``, ``scan_out[26]``
     - ``aclk``
     - 450
     - 450
     - 5,000 each way
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - constant 0
     -
     - constant 1

The status outputs leave from registers beside the pixel register and take
the pixel budget. ``rst_n`` and ``aresetn`` have no input delay. Each is
bounded at one period of its clock from the pin to the first stage of its
synchronizer, with no hold check. The path from ``aresetn`` to
``m_axi_arvalid`` and ``m_axi_rready`` is combinational and is bounded at one
``aclk`` period from pin to pin, the fabric's own 450 ps included.

The engine meets its pixel figures when the fabric returns the last beat of
each burst within 280 ns of its address handshake and the load stays within
the envelope of the Guernsey-DVE design specification, section Fill
bandwidth. A slower
fabric gives late pixels and never moves a pixel in time. The block has no
ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or user signals, which are tied at
integration to the fabric's values for a normal data read.

Lane budgets
------------

Every lane input is captured by a register at the lane's edge and every
output leaves from one. The path between a spine register and a lane edge
register gives 70% of the period (785 ps) to the top and 30% (337 ps) to the
lane, and each level closes against its share.

========================================================  ==========  ==========
Lane ports                                                func (ps)   shift (ps)
========================================================  ==========  ==========
``rst_n``, ``span_*``, ``fill_*`` inputs, ``miss_ready``  785 in      7,000 in
``fill_credit``, ``miss_*`` outputs, ``lpx_*``            785 out     7,000 out
``scan_in``, ``scan_out``                                 561         5,000
========================================================  ==========  ==========

Power
=====

=============  ============  =====  =====================================  ==========  ==============  ==================
Level          Pins          Layer  Straps                                 Width (um)  Pitch (um)      Run
=============  ============  =====  =====================================  ==========  ==============  ==================
``dve_lane``   VDD, VSS      M5     48 each, north to south, full height   0.12        5.4             ``lane_s11e``
``dve``        VDD, VSS      M9     15 each, north to south, full height   1.6         21.6            ``top_s6``
``dve``        VDD, VSS      M9     30 each, north to south, full height   1.6         10.8            ``top_s7`` floorplan
=============  ============  =====  =====================================  ==========  ==============  ==================

The block's grid is M1 and M2 rails on every row, M5 straps in the spines
and channels at 5.4 um, M8 straps running west to east and M9 straps running
south to north. The M8 and M9 straps are 1.6 um wide with 1.0 um between
VDD and VSS. Wherever an M8 strap crosses a lane's M5 strap, a via stack of
at most six rows of cuts drops onto it, and these stacks feed the lanes. M6
and M7 carry signals only. The committed grid has its M8 and M9 straps at
10.8 um, half the pitch of ``top_s6``, because at 21.6 um the lanes' own
power dropped VDD by 3.0%.

The M9 straps are the block's only supply pins. They reach the north and
south edges, and the chip may continue them there on M9 at the same x
positions. The block's IR analysis places ideal supplies on the M9 pin
shapes, which span each strap's full height, so the chip must hold every
strap at the supply along its length, from a grid or bumps above it. A strap
fed only at its ends drops along its own 853 um, and that drop is not part
of the block's budget.

IR drop
-------

The static IR-drop limit of 3% per rail is shared as 1% in the lane and 2%
at the top, because the drops of the two levels add. The lane is analysed
with ideal supplies on its M5 straps, and the block with ideal supplies on
its M9 straps and each lane drawing the power of its own run.

===========================  ==========  ================================================  =======================
Level                        Limit       Measured                                          Run
===========================  ==========  ================================================  =======================
``dve_lane``                 1%          VDD 0.75% (5.23 mV), VSS 0.70% (4.92 mV)          ``lane_s11e``
``dve``                      2%          VDD 3.0% (20.9 mV) at lane 1, VSS 27.8%           ``top_s6``, lanes of
                                         (194 mV) in the channel between lanes 2 and 3     ``lane_s8``
===========================  ==========  ================================================  =======================

The VSS drop of ``top_s6`` came from seven channel rails that had no via to
the channel straps, and the VDD drop from M8 and M9 straps at 21.6 um. Both
are fixed in the committed grid, which passes the floorplan checks in
``top_s7`` with no rail left without vias, but no top has been routed with
it yet.

=================================  ===================  ========================================
Power on the workload, at TT       Figure               Run
=================================  ===================  ========================================
one lane                           65.6 mW              ``lane_s11e``
block, lanes included              417.8 mW             ``top_s6``, each lane at 64.99 mW of
                                                        ``lane_s8``
=================================  ===================  ========================================

Power and IR analysis add 1.6 mW for each ``fakeram_256x64`` to what its
Liberty view gives, 16 mW a lane. Both are estimates, because the macros
have a typical view only and the activity comes from a simulation without
cell delays. The workload runs the fabric model at its default return time
of up to 200 ns.

Design for test
===============

The block is full scan. Every flip-flop is a scan flip-flop, and the only
derived clocks come from clock gates whose test enable is ``test_mode``. The
``fakeram_256x64`` macros are not on the chains. In shift mode both clocks
run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, so every clock gate
is open. No chain crosses a clock domain, and none ends on the first stage
of a synchronizer. Chain 26 runs on ``aclk`` and every other chain on
``clk``.

The chains are stitched by the flow, and their make-up is given in the
Guernsey-DVE design specification, section Design for test. The table gives
the chains of ``top_s6``, in which each lane chain was wired straight to its
pins and the block had no latches. The flow now fills the chains on ``clk``
with spine flip-flops to about the same length and puts a lock-up latch
where each chain enters and leaves a lane, so lengths and polarities will
change with the next top run.

============  =====================  ===========  =========  ===================================
Chain         Pins                   Flops        Polarity   Run
============  =====================  ===========  =========  ===================================
4i            east, beside lane i    2,818        even       ``lane_s11e``, ``top_s6``
4i + 1        east, beside lane i    2,817        odd        ``lane_s11e``, ``top_s6``
4i + 2        east, beside lane i    2,818        even       ``lane_s11e``, ``top_s6``
4i + 3        east, beside lane i    2,817        odd        ``lane_s11e``, ``top_s6``
24            west                   9,999        odd        ``top_s6``
25            west                   9,998        even       ``top_s6``
26            west                   2,265        odd        ``top_s6``
============  =====================  ===========  =========  ===================================

An odd chain delivers at ``scan_out`` the inverse of the bit that was
shifted in. Each lane holds 11,270 scan flip-flops and the top 22,262 of its
own. In ``top_s6`` the top's chains set the shift time, 9,999 cycles or
100 us a load at 100 MHz, against 28.2 us for a lane's chains.
``scripts/scan_shift.py`` flushes every chain in simulation. It passes on
the routed ``lane_s11e`` and on the routed ``top_s6`` with the routed lane
of ``lane_s8`` in every lane.

``scan_en`` and ``test_mode`` are constant in both modes, so no change of
either is timed, and the views carry a hold arc for them and no setup arc.
The test program must therefore change them only while both clocks are
stopped.

Timing models
=============

The Liberty views are extracted timing models, written from the routed
database one corner a session with the flow's parasitics and propagated
clocks. They are written from the constraints without drivers or loads, so
the chip's own cells time the pins, and with clocks at their functional
periods.

- Every clocked port has a setup and hold arc, or a clock-to-output arc,
  against its own clock.
- ``clk`` and ``aclk`` carry their insertion delay as clock tree path arcs.
- ``aresetn`` has combinational arcs to ``m_axi_arvalid`` and
  ``m_axi_rready``. ``rst_n`` and ``aresetn`` of ``dve`` carry a setup arc
  from the bound to their synchronizers and no hold arc.
- Outputs that are constant (``m_axi_araddr[5:0]``, ``m_axi_arsize``,
  ``m_axi_arburst`` and every bit of ``m_axi_arlen`` but bit 1) and inputs
  that are never read (``rc_data[47:32]``, ``rc_data[59:58]``,
  ``m_axi_rresp[0]``) have no arc.
- The views carry no power or leakage data. Their ``area`` is the cell area
  (127,918 um2 for ``dve`` in ``top_s6``), not the outline.
- The views and the SDC handed over come from the flow's own mode, in
  which ``scan_en`` and ``test_mode`` are free and the clocks run at their
  functional periods, so there is no separate view of the shift mode. The
  committed constraints ``flow/sdc/dve.sdc`` give the ``func`` and ``shift``
  modes when ``SIGNOFF_MODE`` is set, and sign-off times both.

The ``fakeram_256x64`` macros have a typical view only. It gives 218 ps from
clock to output and 50 ps of setup and of hold, and every corner of the lane
takes these figures with a 10% derate, early and late. No port arc of a lane
passes through a macro, because each lane port meets an edge register. What
rests on the typical view is the timing inside the lane
into and out of the macros, and the power and IR drop. In ``lane_s11e`` the
texel reads have +247.5 to +479.8 ps of slack at SS and the lead FIFO read
-39.4 ps, and the worst write into a macro is -81.1 ps, all estimates
(Guernsey-DVE design specification, section Memories).

Open items
==========

The README, section What is closed and what is open, and the pending list of
each level's sign-off hold the full list. These are the ones that reach
integration.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Figure
     - Run
   * - lane of the current RTL
     - the lane's tags changed in commit 00f4420; its run ``lane_s33`` routed
       to 8 router markers at two macro edges with setup -89.6 ps before its
       hold ECO, and has no sign-off. The lane rows below are of the lane RTL
       before that commit
     - ``lane_s33``
   * - lane timing
     - setup -41.9 ps at SS (18 endpoints, ``span_valid`` into the span input
       registers), hold -17.9 ps at FF (one endpoint, bank 3's write data)
     - ``lane_s30h_eco4_vt``
   * - lane electrical
     - 98 slew misses at SS (worst 0.431 ns on the window's select buffers)
       and one capacitance miss
     - ``lane_s30h_eco4_vt``
   * - lane layout
     - 2 routing markers at the west edge of the lead FIFO's low macro; DRC
       and LVS clean, port skew 42.3 ps and clock slew 18.0 ps within their
       bars
     - ``lane_s30h_eco4_vt``
   * - top timing
     - setup -363.0 ps at SS (a fill-slot net to lane 5 with a 2.9 ns edge),
       hold -76.1 ps at FF, 849 slew misses; layout checks only, not
       recorded
     - ``top_s17h``
   * - top clocks
     - port skew 103.8 ps against 56.1 ps at the pixel merge's outputs, clock
       slew 99.9 ps against 60 ps
     - ``top_s17h``
   * - top layout
     - 37 router violations beside the lanes' west edges and 3 shorts; DRC
       and LVS not run. The top of the current RTL has no detailed route:
       ``top_s18mh``'s router stopped at 45,693 violations after five
       iterations, most of them among the context unit's cells at the core's
       west edge, and ``top_s19h``, whose clock gates have no trees of their
       own, holds that corner at 73% after hold repair at global route and
       has not been routed in detail
     - ``top_s17h``, ``top_s18mh``, ``top_s19h``
   * - top IR drop
     - VSS 2.07% and VDD 2.05% against 2%
     - ``top_s17h``
   * - flat timing of the block
     - functional mode at slow on the top's flow SPEF: setup -964.3 ps (the
       same fill-slot net), hold -50.5 ps; shift mode setup -46.6 ps (slow),
       hold -79.8 ps (fast)
     - ``top_s17h`` with ``lane_s30h_eco4_vt``
   * - lane inside the block
     - ``top_s17h`` was placed against ``lane_s30h_eco3_vt``'s views and
       finished against ``lane_s30h_eco4_vt``'s, whose LEF is the same
     - ``top_s17h``
