# Status history

The README's status section as it stood at commit f1b64c7, before the README was rewritten around the targets table. Figures name their runs; the runs' records in this folder hold the detail.


**The block is not signed off.** Neither level has reached SIGNOFF PASS; the last full sign-off runs are `lane_s11e` and `top_s6` (below), and every miss is listed in `signoff/pending`. Release 1.0 has not been made.

Since those runs:
- Lane clock tree (`runs/lane_s19.rst`): the split of slow clock nets had stacked two or three buffers over the fill-data registers alone, which were clocked 116 ps after the port registers' mean at SS in `lane_s17_eco`. The tree builder's clusters are now held to 20 um, with no split after the tree, and each SRAM's clock pin has a buffer of its own. At global route the gated registers are clocked ahead of the free ones (-13 ps, against +84 ps in `lane_s17` at the slow corner) and the port registers lie within 43.8 ps of their mean (limit 56.1 ps), with no clock edge over 52.2 ps (`lane_s19a`). The hold left after the tree's repair goes from -72.6 ps to -29.3 ps with the SRAM buffers (`lane_s19c`).
- Lane pocket (`runs/lane_s20.rst`): every router marker of `lane_s17_eco` lies over the lead FIFO's west macro or at its corner, on nets that leave the 21 um pocket west of it, whose south side has about 700 usable vertical tracks for 569 crossing nets. With the macro row 5.4 um east the first global route leaves 26 overflows (137 on the old floorplan with the same tree, `lane_s19c`), none in the pocket, and the hold after the tree is +5.9 ps. `lane_s21` also sets the lead FIFO's 43 tie cells beside their pins (the placer had pushed them 47 um west): 42 overflows. After setup repair at global route their reports read -22.6 ps and -41.8 ps (`lane_s17`: -44.8 ps); neither is routed in detail.
- The branch balance at global route is off: after its incremental route setup repair stopped with EST-0104 (`lane_s19c`, `lane_s20`), a cause not found, and the new tree does not need it. The global route stage now writes its state before setup repair. Slew repair keeps 20% of the limit in hand (`SLEW_MARGIN`), and the lane ECO repairs slew first, for `lane_s17_eco`'s 448 slew misses.
- `lane_s17_eco`'s remaining checks ran on their own: gatesim, ir, drc and mutants pass, routing is open with 66 markers, lvs with 2 shorts.
- Top (`runs/top_s11.rst`): the outstanding table in bands by lane, its synthesis buffers removed and gate clones by spread take the first global route from 773 overflows (`top_s10`) to 33, none in the west spine, with setup +0.26 ps at global route after repair and hold -149.3 ps left to the ECO. Not routed in detail.
- Lane mutants 104 and 106 (the tags' forward between lookups) now fail new beats of `keystone` and `rotate_birdseye` (`runs/bench.rst`).
- The functional mode's paths from and into the top's scan lock-up latches are false paths (setup only in the flow), with a structural proof, `scripts/scan_paths.tcl` (`make check-scan-paths`, `check-scan-paths-top`, `test-scan-paths`): every scan flop's SE follows `scan_en` through buffers, and every `scan_in` and lock-up latch reaches only scan inputs. It passes on `lane_s17`'s placed lane and on `top_s10`'s global route, and fails on both seeded faults. `top_s9`'s worst path (-493.8 ps, a latch into a lane's `scan_in`) is gone (`runs/top_s10.rst`).
- `lane_s17` (the committed lane flow from an empty build, 8 threads) is the first lane on the current flow routed in detail: setup -44.8 ps at global route after repair (4.0% of the period), 102 overflows, and 63 violations after the detailed router's 20 iterations (2 h 31 min, 32.0 GB). It was routed against the rule of zero overflow. Its overflow lies west of the lead FIFO's low macro (x 20 to 35 um, y 85 to 125 um), where the 221 fill-data pins enter: 3,502 cells fill 56% of the 21 um strip, 570 of them HB4 hold cells on the fill-data inputs, whose registers the tree clocks 25 ps (mean) to 60 ps after the mean arrival at the fast corner (`runs/lane_s17.rst`). Sign-off on it before the ECO (not finished when this was written) gave setup -78.6 ps at SS, hold -97.3 ps at FF, 472 slew misses and 2 LVS shorts, with 13 checks passed and sign-off's rtl check passing all its items on the routed netlist (its pending row is removed). Its ECO (`lane_s17_eco`) sized setup to -14.8 ps, mended 3,213 hold endpoints with 831 delay cells, legalized with the resized cells' neighbours free to move, and routed 7,680 nets again in 2 h 56 min, leaving 53 router violations; its final report gives setup -26.0 ps and hold -25.3 ps (fill-data inputs). Sign-off on it, partly run when this was written: setup -19.5 ps at SS (106 endpoints), hold -48.9 ps at FF at 270 endpoints, all fill-data inputs (2,741 endpoints before the ECO), 448 slew misses and 2 LVS shorts open; lock, placement, size, structure, design, grid, crossings, macros, bench, parasitics, corners, equiv, coverage, rtl and power pass (`runs/lane_s17.rst`).
- The lane's hold endpoints come from its clock tree: the tree builder balances the clock gates' tree against the free registers' with placement parasitics, and routing leaves the gated registers 72 ps (global route) and 48 ps (extracted layout) after the free ones at the fast corner, against 4 ps before routing, because both trunks run round the congested middle of M4 (240 um of wire for a 70 um span) and small gates carry buffer levels under them (`runs/lane_s17.rst`). Gates are now also cloned by the spread of their registers, which brings the offset to 18 ps at global route and the overflow from 102 to 74 (`lane_s18`, setup repair at global route not finished when this was written). A branch balance at global route (`flow/tree_balance.tcl`) is written and was tried on `lane_s17`'s global route (offset 75 to 45 ps, worst hold before repair -153.5 to -116.8 ps) but is off in the flow's lane runs so far.
- `top_s10` against `lane_s17`'s tree-stage views: setup -6.1 ps after the tree's repair (the clock-gate enables of finding R-9 start at -440.7 ps), -63.2 ps at global route, 773 overflows in the west spine's outstanding table (30 in `top_s9` with other lane views). The band at y 174 to 185 um has every vertical track of the spine in use (98.6% at y 180 um), mostly by the table's own nets, whose 128 entries each spread over 130 to 160 um of height, and by its gated clock trees; which change tipped it from 30 is not shown (`runs/top_s10.rst`). Placed lane views give the top's tree the whole lane's clock load (2,658 fF) and are fit for placement only.
- The lane's ECO repairs hold to a 6 ps margin, the flat timing's allowance (10 ps before).
- Earlier (flow of commit 4d7c137): the lane's netlist is synthesized with `SYNTH_SLANG_ARGS = --no-implicit-memories`, on which sign-off's rtl check passes all seven items on the synthesized and placed database (`lane_s13`); the lane's port registers stand at most 12.0 um from their pins (`lane_s16`); the top's west spine, designed from the data flow, took global-route overflow from 15,983 (`top_s6`) to 30 (`top_s9`); placement without timing gives the same database against two lane views (`top_s8e`, `top_s8f`); the top's chains are balanced to 3,369 to 3,371 flops with a lock-up latch at every lane entry and exit; `lane_s16` repeated `lane_s15` from an empty build on another machine.
- The sustained workload runs with the fabric model at the specification's bound of 280 ns: 2,672 Mpix/s, 384 cycles, no pixel late (`runs/bench.rst`).
- CI failed at the stop of commit cc42ef3: the top's early sign-off read the scan lock-up latch exceptions on a netlist without latches. They are now written only once the chains exist (commit 48e3d96), and `bash .ci/run` on a clean clone of that commit with an empty HOME passed on 7 cores in 34 minutes.
- CI (`bash .ci/run`) passed on a clean clone of commit 4d7c137 with an empty HOME, on 7 cores, in 29 minutes, and at the stop of commit ea92bff in 1,597 s.

The README then carried the figures of the last full sign-off runs.

Figures in this section come from the runs named with them, all on the RTL of 917c7cf: the full sign-off runs of `top_s6` (configuration of 0d795f3, with the lanes of `lane_s8`) and `lane_s11e` (configuration of eadad71, flow of cd59a8e), and the runs `lane_s8`, `lane_s10`, `lane_s11` and `top_s7` before them. The README is as of the commit that adds this text.

Closed:
- Specification, interface, review table (DR-1 to DR-24) and the two Murphi models, the message model now with the fill arbiter's merge window (one burst, 2.4M states, no error).
- Bit-exact reference model and the twelve bench cases generated from it.
- Full-size RTL of the lane and the top, passing all twelve bench runs at exactly 384 cycles, with 100% line and 99.8% branch coverage (cases of e27d723). RTL freeze is declared at the RTL of commit 917c7cf (see the specification, section RTL freeze). The one RTL change since, with its failing run as the reason, makes the lanes' assertions wait for the first reset; it does not reach the netlist.
- Both levels placed on their designed floorplans within 5% of the period once: the lane at +72.3 ps (`lane_s5`, repeated exactly by `lane_s8`), the top at -28.1 ps (`top_s3b`).
- Both levels routed and streamed to GDS by the committed flow (`lane_s8` and `top_s6`), with hand-off views (GDS, LEF, Liberty written one corner a session from an SDC without drivers, netlist, SPEF, SDC) gathered by `make handoff`.
- A full `signoff run` of each level, both recorded in `runs/signoff.csv`. The lane (`lane_s11e`, after its hold ECO): SIGNOFF FAIL with 20 checks passed, among them IR drop (0.75%), power (65.6 mW), gate-level simulation, equivalence and mutants. The top (`top_s6` with the routed lanes of `lane_s8`): SIGNOFF FAIL with 19 checks passed, among them gate-level simulation from every start, equivalence, rtl, crossings, structure, bench, coverage and mutants. Every miss of both is listed in `signoff/pending` with its figures.
- Mutants: 29 of 30 at the top with 18 of 20 in control logic, and 26 of 30 in the lane alone with 20 of 20 in control logic (`lane_s17_eco`), both on the cases of e27d723 and over both bars.
- Own checks, each seen to fail on a bad input: floorplan, supply rails fed along their length, lane utilization, SLVT share, scan shift through every chain (routed lane and routed block), unknown outputs after reset, flat timing, hand-off views, and the lane's modules against its netlist (`make check-module-equiv`, standing in for sign-off's rtl check).
- The substitution table's first version, from the routed lane after its hold ECO (the specification, section Memories), marked as an estimate.

Open:
- Lane timing. The committed flow now spreads the lane's cells (density 0.47), routes its clock on M4 and M5, repairs setup at global route and mends hold by an ECO on the routed database. Its sign-off (`lane_s11e`) gives setup -92.9 ps at SS (578 endpoints, the worst on the fill-data input paths, whose nets also miss the slew limit: 372 pins, worst 0.583 ns), hold -11.5 ps at FF (10 endpoints), port skew 183.8 ps against 56.1 ps at the window's entry registers behind their clock gates, and clock slew 119.7 ps against 60 ps at 79 pins.
- Lane routing and its layout checks. The committed flow's lane (`lane_s11`) leaves 6 violations after the detailed router, against 92 in `lane_s8`. The hold ECO reroutes its 3,941 nets with the router's full iterations and leaves 43 violations (45 markers and 20 shorted pairs at sign-off, 14 LVS shorts), nearly all at the west end of the macro row. The top has not been run against these lanes, so `top_s6`'s figures come from the lanes of `lane_s8`.
- Closed since: on the netlist synthesized without implicit memories the rtl check passes all its items, on `lane_s13`'s placed and `lane_s17`'s routed lane, and its pending row is removed. As it stood after `lane_s11e`, the lane's rtl check was listed as a fault of the command: it pairs registers by name across arrays that synthesis widened and registers that it merged, and reports differences that are not there (6 registers and 1,126 without a partner in `lane_s8`, 2,489 in `lane_s11e`). `scripts/module_equiv.py` proves six of the lane's modules equal to the RTL in its place; the filter, the lead FIFO, the multipliers, the banks and 666 registers of the lane's own are not checked.
- Top timing and routing. The top has had no repair after global routing: sign-off gives setup -446.3 ps (SS) and hold -304.5 ps (FF), and its global route left 15,983 overflows in the west spine beside lanes 2 and 3, from which come 521 router violations, 48 LVS shorts and 68 DRC markers. Its clock tree misses by 225.6 ps on the return FIFO's clock-gate enables. Spreading the spine (`top_s7`, density 0.40) made placement worse (-515.6 ps), because the span spine's pair registers left their lanes.
- Top grid. Sign-off measured VSS 27.8% and VDD 3.0% in `top_s6`, and 1,089 M6.W.2 markers in the via stacks onto the lanes. The causes are found and fixed in `flow/dve/pdn.tcl` (channel rails without vias, M8 and M9 straps too sparse for the lanes' own 65.0 mW, via stacks too tall), and the new grid passes the floorplan checks in `top_s7`, but no top has been routed with it.
- Top placement does not repeat: the same netlist and flow placed at -28.1 ps (`top_s3b`), -146.9 ps (`top_s5`) and -368.1 ps (`top_s6`) with the views of different lane runs.
- Top cells. The top synthesizes to 76,985 cells (71,755 without buffers and ties, sign-off's count) against the ceiling of 45,000 (1.5 times the planned 30,000). Its largest units are the outstanding table (22,109), line setup (15,726) and the contexts (11,491, almost all storage). `LANES` stays at 6, the smallest value allowed.
- Flat timing (`make check-flat-sta`) was last run on `lane_s8` and `top_s6`: setup -638.1 ps (slow) and hold -328.4 ps (fast) in the functional mode, the worst hold from the top's fill return into the lanes, and two input ports without an input delay.
- Surviving mutants with no test: in the lane, the context-valid register stuck at 1 (a context's active copy stays zero until the packet that makes it valid, so every span of an invalid context has w = 0 and no source anyway), two terms of the tags' half-row logic (the second half of a row is written to the banks after its first half, so the mutant only makes a row valid a few cycles early with both halves in place, which can make a pixel exact that the RTL makes late, as the interface allows) and a clock gate's test enable (it differs only while `test_mode` is high, which the bench never drives and for which the RTL has no scan chains). The tags' two survivors in the forward of DR-19 (104 and 106 of `lane_s17_eco`'s check) now fail the last BEATs of `keystone` and `rotate_birdseye` (commit e27d723, `runs/bench.rst`). At the top, an ID's busy bit or table entry stuck (one ID is always spare) and the lane's context-valid condition.
- The tags' forward between two lookups of one level is exercised by one lookup in the bench (`keystone`), with each tile column in the window of its own column, and a hit that the forward drops without cause only reads its window again, which no run checks outside frames A to D of `framestart` (`runs/bench.rst`).
- Coverage misses one branch of the lane output (a beat not complete at its release), which needs a span to wait more than 21 cycles for a lane.
- The message model's merge window holds one burst, so a join behind a younger open burst is not reached by `make model` (a window of two passes, but too close to the five-minute limit), and a merge decided in the cycle before its burst leaves the window is not checked by either model. The wait-for-a-lane search has not been repeated with line setup's holds behind a committing FRAME_START.
- The lane's netlist holds about 1,057 tie cells feeding gates with a constant input, left by synthesis without ABC.

