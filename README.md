# Guernsey-DVE

Guernsey-DVE is the perspective digital video effects engine of one mix/effects bank of a live-production switcher, in ASAP7 at 891 MHz. It serves four 4K/60p outputs or one 8K/60p output (2.376 Gpix/s). Each output pixel is mapped back into the source through a 3x3 homogeneous matrix with a per-pixel reciprocal, its level of detail comes from screen-space derivatives, and it is filtered trilinearly from a prefiltered pyramid in a tiled frame store read over AXI4. Every pixel leaves exactly 384 main cycles after its raster command. The block `dve` holds a top level and six identical hardened lanes `dve_lane`, each with ten `fakeram_256x64` macros.

![dve_lane routed and filled, run lane_s17](runs/lane_s17_routed.png)

The lane routed and filled (run `lane_s17`, the committed flow; filler cells make the density even). As placed (`runs/lane_s10_place.png`): the macro row of five facing pairs along the north edge with empty channels (outlined), standard-cell density in blue over the whole lane, commands and fills on the west edge, pixels on the east edge. The block after placement (run `top_s3b`, right) stacks six lanes between the west spine and a narrow east spine.

<img src="runs/top_placed.png" alt="dve after placement, run top_s3b" width="150">

## Targets and results

Figures come from the run and commit named in each row. Runs are listed in `runs/runs.rst`, each with a short record.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained throughput | at least 2,670 Mpix/s | 2,672 Mpix/s | bench `workload`, `signoff run signoff/dve.toml --only lock,design,bench,coverage,mutants` (the checks of `make test`), cases of commit e27d723 |
| latency, command to pixel | exactly 384 cycles | 384 in all twelve runs | same run |
| bench runs | twelve pass, under 40 s together | twelve pass, 26.5 s of simulation | same run |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (477 of 478, and 4 of 786 points excluded with the reason in `signoff/dve.toml`) | same run |
| mutants, top | 85% of 30, and 70% of 20 in control logic | 29 of 30, and 18 of 20 in control logic | same run |
| mutants, lane | 85% of 30, and 70% of 20 in control logic | 26 of 30, and 20 of 20 in control logic | `signoff run signoff/dve_lane.toml -D variant=lane_s17_eco --only lock,design,bench,mutants`, cases of commit e27d723 |
| lane cells, synthesized | 52,000 planned, 78,000 at most | 73,097 | `lane_s2` (lane RTL of b42fafa) |
| top cells, synthesized | 30,000 planned, 45,000 at most | 76,985 (lanes as one cell each) | `top_s3` (top RTL of 917c7cf) |
| lane setup slack at placement (SS, 5% OCV, 35 ps, ideal clocks) | no worse than -56 ps | +72.3 ps | `lane_s5`, lane RTL of b42fafa, flow of 66036a4 |
| top setup slack at placement | no worse than -56 ps | -28.1 ps (two endpoints, TNS -51.7 ps) | `top_s3b`, top RTL of 917c7cf, flow of 65663b1, lanes from `lane_s2` |
| lane clock tree | setup and hold met after repair | setup +0.1 ps, hold -37.2 ps (repair stopped, RSZ-0064) | `lane_s10` clock tree step, lane RTL of 917c7cf, flow of a9bd565 |
| lane global route after the tree | no overflow | 23 overflows after 10 iterations (84 in `lane_s8`), handed to the detailed router | `lane_s10` and `lane_s11`, flow of a9bd565 |
| lane setup slack at global route | no worse than 0 | -68.8 ps (TNS -1.9 ns) after setup repair there; -362.8 ps before it | `lane_s11` global route report |
| lane detailed route | no violation | 6 violations after seven iterations (57 min, 31.0 GB); 43 after the hold ECO's reroute | `lane_s11` and `lane_s11e`, flow of cd59a8e |
| top setup slack at placement, repeated | no worse than -56 ps | -368.1 ps (TNS -22,516 ps), fill arbiter's merge compare | `top_s6`, top RTL of 917c7cf, lanes from `lane_s7` |
| top clock tree | setup and hold met after repair | setup -225.6 ps on the return FIFO's clock-gate enables (TNS -6,676 ps), hold +10.0 ps after 1,038 hold cells | `top_s6` clock tree step, lanes from `lane_s7b` |
| top global route | no overflow | 15,983 overflows after 3 iterations, in the west spine beside lanes 2 and 3 | `top_s6` |
| top detailed route | no violation | 521 violations after four iterations (2 h 13 min, 43.5 GB) | `top_s6`, flow of 0c38314 |
| sign-off, lane | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; rtl (a fault of the command), routing, lvs, slack, clocks and electrical open, each listed in `signoff/pending` | `signoff run signoff/dve_lane.toml -D variant=lane_s11e`, configuration of eadad71, recorded in `runs/signoff.csv` |
| lane setup and hold at sign-off | no negative slack | setup -92.9 ps (SS), hold -11.5 ps (FF); -621.2 ps and -251.4 ps in `lane_s8` | same run |
| lane IR drop and power | at most 1% | 0.75%, 65.6 mW on the workload | same run |
| top IR drop | at most 2% | VSS 27.8% (194 mV) in the channel between lanes 2 and 3, VDD 3.0% (20.9 mV) at lane 1; the grid is fixed since (commits b3f48fa and 8e75cae) but not yet routed | `signoff run signoff/dve.toml`, `top_s6` with the lanes of `lane_s8`, commit 0d795f3 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; size, routing, ir, drc, lvs, slack, clocks, electrical and levels open, each listed in `signoff/pending` | same run, recorded in `runs/signoff.csv` |
| flat timing of the block | no negative slack | setup -638.1 ps (slow), hold -328.4 ps (fast), functional mode | `make check-flat-sta` on the flow's final netlists and SPEF of `lane_s8` and `top_s6` |
| top outline | about three times as tall as wide, channels at most 12 um | 323.95 x 853.20 um (2.63:1), channels 10.8 um, west spine 50.7 um | `top_s3b`, floorplan check |
| SLVT share, top | at most 25% | 7.4% (6,058 of 81,647 cells) | `top_s3b`, `scripts/slvt_share.tcl` |
| early sign-off, top | constraints clean | PARTIAL, all four checks pass, through the lanes' views (55,010 endpoints) | `signoff run --early` on the `top_s3b` netlist with the `lane_s2` views, commit c174577 |
| lane utilization | 53% | 52.7% (core 34,091 um2) | `lane_s5`, `scripts/lane_utilization.tcl` |
| lane outline | about twice as wide as tall | 263.0 x 132.8 um (1.98:1) | `lane_s5`, floorplan check |
| scan chains in the lane | every flip-flop on a chain | 4 chains of 2,817 and 2,818, all 11,270 scan flip-flops, each flushed in simulation | `scripts/scan_shift.py` on the routed `lane_s8` |
| scan chains in the block | every flip-flop on a chain | 27 chains flushed in simulation, 22,262 scan flip-flops | `scripts/scan_shift.py` on the routed `top_s6` with the routed `lane_s8` in every lane |
| SLVT share, lane | at most 25% | 19.3% (14,117 of 73,235 cells) | `lane_s5`, `scripts/slvt_share.tcl` |
| control outputs after reset | none unknown | none unknown at either level | `make check-x`, commit dca98cd |
| protocol models | no error | no error (2.4M and 0.43M states) | `make model` with a merge window of one burst (DR-24), commit 9b3032a |
| CI time | about 20 minutes | 724 s | CI at the stop of commit 5e3e53e |

## What is closed and what is open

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

The sections below still carry the figures of the last full sign-off runs.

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

## Tools

Required: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout and Python 3. `rumur` (Debian package) is needed for `make model` only.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/dve.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-cases` | regenerates the cases into `build/` and compares them with the committed ones |
| `make model` | runs both Murphi models (outside CI) |
| `make platform` | run-time copy of the ASAP7 platform without `fakeram_256x128` |
| `make lane-place` | the lane from RTL through detailed placement |
| `make lane-global-place` | the lane from RTL through global placement (what CI runs) |
| `make lane-cts`, `make lane-grt` | the placed lane through its clock tree, and through global routing |
| `make top-netlist` | the top's netlist alone, against a timing view of the lane's floorplan |
| `make top-place` | the top through detailed placement, with the lanes' placed views |
| `make lane-final`, `make top-final` | each level through routing, the final report and GDS; the lane then gets its hold ECO (`flow/eco_hold.tcl`) as variant `FLOW_VARIANT_eco`, which the top, the views and sign-off take |
| `make lane-views`, `make top-views` | each level's LEF and Liberty (slow, typical, fast, one session a corner) from its routed layout |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and SDC gathered in `build/handoff`, stopping on any that is missing |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the own checks on the routed databases |
| `make check-flat-sta` | flat timing of the block in OpenSTA, each lane bound to the lane's netlist and SPEF, every mode and corner |
| `make test-flat-sta` | the flat timing check on a cut SPEF, an unknown cell and a missing netlist, each of which must stop it |
| `make check-module-equiv` | the lane's modules proved equal to the RTL against its synthesized netlist, in place of sign-off's rtl check (`make test-module-equiv` shows it failing on a faulty RTL) |
| `make substitution` | the substitution table of the lane's planned arrays (`build/substitution/table.rst`) |
| `make early` | `signoff run --early` on the lane (`LANE_STAGE`, placed by default) and on the top's netlist |
| `make check-floorplan` | the floorplan check on the lane (`LANE_STAGE`) |
| `make check-x` | unknown control outputs after reset, both levels, in Icarus |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the placed lane, or of the placed block |
| `make ci` | what CI runs (`.ci/run`) |

The build folder `build/` may be a link to a cache; every result is rebuilt from committed files.
