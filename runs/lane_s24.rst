========
lane_s24
========

The committed lane flow from an empty build on a new machine
(``make lane-place FLOW_VARIANT=lane_s24 THREADS=10``, ten cores, commit
f6e4a07), then two tree and global route stages: the first with the flow
as committed (6 threads), the second with the window's entry clock gates
clocked later (``flow/branch_delay.tcl``, commit b0eb5a1, 10 threads).
``lane_s25`` is the same placement with the banks' write pins left out of
the tree step's hold repair instead; its record follows below.

Placement
=========

Synthesis and placement repeat ``lane_s22``'s exactly: 78,653 standard
cells placed, setup +44.42 ps and hold -6.6 ps at placement.

First tree: the committed flow
==============================

The tree step's hold repair found 2,486 endpoints and put 3,635 delay cells
into the lane (``lane_s22``: 3,631). A probe classed each cell by the first
load that is not itself a delay cell:

=========================================  =====
Where the delay cells lead                 Cells
=========================================  =====
the lane's input buffers (ports)           661
fill-data registers' D                     219
span registers' D                          about 210
scan inputs (SI) of the output's pixels    348
scan inputs of the window's entries        227
other scan inputs                          about 250
the banks' write data (``wd_in``): the     about 800
window's select gates, the banks' buffers
and the pins
=========================================  =====

With placement parasitics, before repair, the worst hold at a bank write
pin is -25.0 ps at FF (``g_bank[3]...u_low/u_macro/wd_in[60]``): the window
entry that launches it is clocked at 198.6 ps and the SRAM at 251.8 ps
(derated late), behind a level-5 tree net of 69.3 fF and 14 loads and the
SRAM's own buffer (46.1 ps). The select path into the same pin, from the
window's free registers (``u_window/written[15]``), has +221.8 ps of setup
at SS there.

The worst input hold is -89.2 ps at ``fill_data_q[50]`` (SS): the input
arrives at the mean clock arrival (310.1 ps on its reference pin), and the
register is clocked at 406.6 ps, under a level-5 net of 16 loads (54.1 fF)
and a leaf of 12.

Second tree: entries clocked later
==================================

Buffers (BUFx4f) ahead of the window's 335 entry clock gates, on their 104
nets, a stage at a time, until the worst hold slack at the banks' write
pins reached 20 ps at FF: six stages, 624 buffers; -31.3, -22.1, -13.4,
-4.7, +4.1, +12.8 and +21.5 ps. The entries went from 200.6 to 257.8 ps
mean arrival at FF (placement parasitics). The tree step's hold repair then
found 3,722 endpoints and inserted 3,331 cells: none on the write data,
681 on the entries' scan inputs (their chain neighbours on other branches),
and about 200 between the fill-data registers and the entries.

Global route: 37 overflows (M4 30), in the same two columns as
``lane_s22``'s (x 79 and 84 um, y 74 to 90 um, under bank 0's west
SRAM). Setup repair started at -253.9 ps over 1,701 endpoints, on bank
write data, ended at -81.3 ps after 3,504 passes, and the stage's report
read -75.28 ps (TNS -1.75 ns) and hold -77.3 ps (55 minutes).

A probe on the database before repair, with global route's parasitics,
showed why. The entries came out at 327.9 ps at FF against the SRAMs'
243.6 ps, 84 ps apart where placement had estimated 57, and the write data
reach their pins through the channel with 76 to 86 ps of wire at FF behind
two wire repeaters (BUFx24) that repair added. Hold at ``wd_in[2]`` of
bank 2 is +239.0 ps there. The delay that placement's parasitics asked for
was not needed once the channel's wires were routed. The select itself
starts at the entries' row registers (``entry_row`` feeds the bank match
of each waiting entry), so the later entry clock cost the select 108 ps at
SS: -104.4 ps at ``wd_in[2]`` before repair.

Verdict: not kept. The select shares the entries' clock, so their clock
cannot move. Hold at the write pins is a matter for the routed layout.

lane_s25
========

``lane_s24``'s placement (its files copied to the new variant) with the
tree and global route run at commit 6761191 with ``DVE_BRANCH_DELAY`` empty
and ``DVE_HOLD_SKIP_PINS`` set on the command line, the settings that
commit 3d51330 then made the configuration's; the detailed route ran at
3d51330 and the ECO at fedd5f3. No branch delay, and the banks'
512 write pins left out of the tree step's hold repair
(``DVE_HOLD_SKIP_PINS``, a hold-only false path that is lifted again before
the stage writes its SDC), so that their hold is judged on the routed
layout, by the ECO (``do-cts do-5_1_grt``, 5 threads, then the route on 13).

=====================================  ==============================
Figure                                 ``lane_s25``
=====================================  ==============================
hold endpoints in the tree step        2,175 (``lane_s24`` first tree:
                                       2,486)
delay cells from the tree step         2,818 (3,635): 661 at the input
                                       buffers, 219 at the fill-data
                                       registers, 144 at span registers,
                                       about 700 on scan inputs, none on
                                       the banks' write data
setup, hold after the tree's repair    +0.2 ps, -31.5 ps (the write pins,
                                       left to the ECO)
global route overflow                  25 (M2 2, M3 1, M4 20, M5 2)
setup repair at global route           -186.9 ps over 878 endpoints to
                                       -20.2 ps (1,489 passes)
setup in the stage's report            -31.9 ps (TNS -3.90 ns)
hold in the stage's report             -45.0 ps (TNS -7.61 ns; setup only
                                       is repaired here)
stage time                             50 minutes, 3.5 GB
=====================================  ==============================

Before repair (probe on ``5_1_grt_repair_start.odb`` with global route's
parasitics) the worst endpoints are the tag unit's clock-gate enables
(-171.1 ps, ``u_tags/decide_hit_onehot`` through about 900 ps of logic into
``g_slot[12].u_key_gate``, whose gate is clocked about 100 ps before the
registers that drive its enable), then the output's ``lpx_data`` registers
(192 of the 300 worst), bank write data (26) and the filter's products
(``u_read/stage3_weights`` into ``u_filter/top_1``, -79.5 ps, behind a
weight net of 43 and 21 loads); repair held at -78.2 ps on that filter path
for about 1,000 passes before it moved on.

The clock's mean arrival at the registers is 298.5 ps at FF and 505.8 ps
at SS with global route's parasitics, against 197.4 ps and 367.3 ps with
placement's: the tree's first levels drive long wires
(``clkbuf_1_0_0_clk_regs``, 107.9 ps at SS), and the register tree and the
gates' tree part at the root, so that only a short common path is credited
against the 5% derates.

lane_s25: detailed route and final report
=========================================

Detailed routing (13 threads) took 46 minutes and 33.7 GB: 25,864
violations after the first iteration, 7,512 after the second, 6 after
the twentieth (four on the lead FIFO's west SRAM's west edge, x 26.3 um,
between bank nets and the macro; two at bank 0's west SRAM's east edge,
x 87.2 um, y 118.9 um, a short with VSS). Antenna check: 0 pin violations.
Fill and the final report followed (``do-finish``).

=====================================  ==============================
Figure (final report, before the ECO)  ``lane_s25``
=====================================  ==============================
standard cells                         87,474
setup                                  -103.0 ps (TNS -16.75 ns), bank
                                       3's ``wd_in[57]`` from a window
                                       entry's ``entry_row``
hold                                   -47.5 ps (TNS -11.30 ns), the span
                                       inputs
slew misses                            77
=====================================  ==============================

The setup path runs 1,571.6 ps at SS: the select's buffer tree in the
window drives 67.4 fF (32 loads) with a 131 ps edge, and its branch to the
OAI22 arrives with a 335 ps edge after 107 ps of wire; the OR4 that makes
``bank_write_data[505]`` drives 21.2 fF with a 237 ps edge, and the last
wire into the pin adds 79 ps (181 ps edge). The window's select gates sit
among its entry registers in the middle of the lane, and bank 3's pins are
at its east end. The tree's first nets are long too: the trunk reaches
the gates' root buffer after 67 ps of wire with a 202 ps edge.

Hold of the routed layout (probe, extracted parasitics, both corners) with
less than 6 ps to spare at 806 endpoints: 127 fill-data registers and about
320 span registers (the input registers, about 450), 126 bank write pins,
33 window entries' scan inputs, and small groups. The fill-data registers
are clocked 26.7 ps after the registers' mean at FF (325.3 against
298.6 ps) and 40.9 ps after it at SS (547.3 against 506.4 ps); the inputs'
budgets count from that mean.

Trial lane_s26: input registers' leaves one level up
====================================================

``lane_s24``'s placement with ``DVE_PORT_TAP = fill_* span_* miss_ready``
(``flow/port_tap.tcl``, commit after 3d51330): each leaf buffer whose
registers are mostly input registers (631 found, through at most three
cells from the ports) takes its input from the net one tree buffer up.
56 leaves with 659 registers moved; 24 of them went onto one level-3 net
(``clknet_3_2_0_clk_regs``) and 9 onto another. With placement parasitics
the tree step's hold repair then found 2,835 endpoints (``lane_s25``:
2,175) and the worst input hold was -136.8 ps (``span_hw_q[40]``, against
-89.2 ps): the level-3 nets that took the leaves slowed under their load,
so the moved leaves came out later, not earlier. The run was stopped in
its global route, and ``DVE_PORT_TAP`` stays off. An earlier clock for the
input registers needs a branch of its own, with its own buffers along the
west edge, not more load on the tree's upper nets.

lane_s25_eco: ECO and sign-off
==============================

The ECO as committed then (``flow/eco_hold.tcl`` with slew repair, setup
sizing and hold at a 6 ps margin, 12 threads). Its first attempt stopped
before routing: the router's violation report was read as a sorted list of
regexp matches, which mixed whole matches with names, and the ECO looked
up ``net:g_bank\[0\]...`` (fixed in the next commit; the attempt had done
its repairs and was run again from the start).

* slew repair: 57 nets, 18 buffers;
* setup sizing: from -103.0 ps to -37.9 ps by the ECO's own count (271
  cells resized);
* hold: 1,170 endpoints at the 6 ps margin, -50.7 ps to -45.4 ps
  (RSZ-0064: the span inputs' registers were left short);
* 1,208 cells changed, 5,149 nets routed again; the detailed router ended
  with 1 violation after 20 iterations (36 minutes for the ECO in all).

Its final report read setup -565.4 ps (TNS -59.75 ns), hold -33.0 ps and
190 slew misses. The worst path passes the slew repair's buffer
``u_window/load_slew16315`` on the select's fanout to bank 3: the wire from
``place8803`` to it took 372 ps with a 1,119 ps edge once routed, which the
ECO's estimate could not see (that net had no route when it was
estimated). Slew repair is off in the ECO since (``DVE_ECO_DESIGN = 0``).

``signoff run signoff/dve_lane.toml -D variant=lane_s25_eco -j 12`` took
17 minutes: SIGNOFF FAIL, 23 checks pass (lock, placement, size,
structure, grid, design, crossings, bench, equiv, coverage, parasitics,
macros, corners, rtl, gatesim, power, drc, mutants, exceptions, constrained, sdc, ir
and goals); excerpts::

    FAIL  lvs        nothing fails under the pending row dve_lane:lvs: remove the row
    OPEN  routing    rules/Metal_Spacing/M2: 1, g_bank[2].u_bank/u_high/net8403 and
                     inst:u_lead/u_ram/u_low/u_macro at 26.346 96.075 um
    OPEN  slack      setup/func/SS -0.56542 ns, u_window/used[2] to
                     g_bank[3]...u_high/u_macro/wd_in[57]; 449 of 24177 endpoints
                     hold/func/FF -0.035624 ns, span_valid to span_du_q[16]; 467 endpoints
                     hold/func/SS -0.001962 ns (1 endpoint)
    OPEN  clocks     port_skew/func/SS 0.063521 ns (at most 0.0561),
                     span_eu_q[16] at 0.5353, mean 0.4718; 118 of 873 port registers over
                     (TT 0.058358, FF 0.057577); clock slew passes
    OPEN  electrical slew/func/SS: 190 pins over, worst u_window/_09706_/A2 1.15 ns;
                     capacitance: hold17205/Y 24.08 fF (at most 23.04)
    PASS  ir         static, ideal supplies on the 144 M5 pin shapes of each rail
    PASS  drc        76 of the die's 378 windows
    PASS  mutants    survivors 4, 16, 21, 23 (all)
    FAIL  record     the figures moved from runs/signoff.csv (lane_s11e)
    figures: power_mw=70.625 cell_area_um2=12801 wire_length_um=8.4445e+05
             timed_endpoints=48828 synth_cells=73222

The project's own checks on its routed database (``make check-lane-final
FLOW_VARIANT=lane_s25``, with the floorplan check as fixed after this run,
since the committed one stopped on the routed database: ``dbWire`` has no
``getShapes`` in the Tcl interface, and its chain walk did not pass the
ECO's delay cells on scan inputs): floorplan PASS (4 chains of 2,817 and
2,818 flops), SLVT 17.9% (15,039 of 83,920 cells) PASS, scan paths PASS,
utilization 58.5% of the core (at most 65.4%) PASS, scan shift PASS.
The routed-layer part of the floorplan check was not seen to fail on a
bad input: no database routed above M5 was at hand.

.. image:: lane_s25_routed.png
   :width: 600

The routed and filled lane (``scripts/layout_picture.py`` on
``lane_s25_eco/6_final.odb``): standard-cell and fill density in blue,
the ten SRAMs in grey along the north edge.

lane_s25_eco2: ECO without slew repair and sign-off
===================================================

The same ECO from ``lane_s25``'s routed database with ``DVE_ECO_DESIGN = 0``
(12 threads, 42 minutes): setup sizing from -103.0 ps to -37.9 ps by its
own count (281 cells), hold repair of 1,163 endpoints to -43.0 ps
(RSZ-0064 on the span inputs), 1,142 cells changed, 4,963 nets routed
again, 1 router violation after 20 iterations. Final report: setup
-94.1 ps (TNS -2.45 ns), hold -39.6 ps, 61 slew misses.

``signoff run signoff/dve_lane.toml -D variant=lane_s25_eco2 --record -j 12``
(17 minutes): SIGNOFF OPEN, 24 checks pass (LVS among them; record not
compared, since this run wrote ``runs/signoff.csv``)::

    OPEN  slack      setup/func/SS -0.093165 ns, span_tiles_h[9] to span_tiles_h_q[9];
                     132 of 24177 endpoints; hold/func/FF -0.042801 ns, span_valid to
                     span_dv_q[29], 484 endpoints; hold/func/SS -0.012371 ns (14)
    OPEN  clocks     port_skew/func/SS 0.064937 ns (at most 0.0561), span_dv_q[28] at
                     0.5372, mean 0.4723; 132 of 873 port registers over
    OPEN  electrical slew/func/SS: 61 pins over, worst wire11417/A 0.436 ns
    OPEN  routing    rules/Metal_Spacing/M2: 1, u_lead/u_ram/u_low/u_macro and
                     u_window/net9005 at 26.346 90.405 um
    figures: setup_slack_ns=-0.093165 hold_slack_ns=-0.042801 power_mw=70.595
             cell_area_um2=12795 wire_length_um=8.3406e+05 timed_endpoints=48828

This is the lane of record; its figures are in ``runs/signoff.csv``.
