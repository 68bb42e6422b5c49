# Guernsey-DVE

Guernsey-DVE is the perspective digital video effects engine of one mix/effects bank of a live-production switcher, in ASAP7 at 891 MHz. It serves four 4K/60p outputs or one 8K/60p output (2.376 Gpix/s). Each output pixel is mapped back into the source through a 3x3 homogeneous matrix with a per-pixel reciprocal, its level of detail comes from screen-space derivatives, and it is filtered trilinearly from a prefiltered pyramid in a tiled frame store read over AXI4. Every pixel leaves exactly 384 main cycles after its raster command. The block `dve` holds a top level and six identical hardened lanes `dve_lane`, each with ten `fakeram_256x64` macros (60 in all).

<img src="runs/top_s6_final.png" alt="dve routed and filled, run top_s6" width="150">

The block routed and filled (run `top_s6`, the last top routed in detail; its routing is not clean): the west spine (blue, standard cells) beside six lanes (grey, hard macros) with the channels between them. The current routed lane alone is in `runs/lane_s25_routed.png` (run `lane_s25_eco`).

**The block is not signed off.** Neither level has reached SIGNOFF PASS, and release 1.0 has not been made. Every open item is listed in `signoff/pending` with its best figure and cause. `signoff` is a required tool (see Tools); only its SIGNOFF PASS counts as signed off.

## Targets and results

Each row names the run that gave its figure and, where it matters, the commit. Runs are listed in `runs/runs.rst`, each with a short record; the full sign-off runs are recorded in `runs/signoff.csv`. This table is as of the commit that last changed it. The top's latest figures come from `top_s14` (commit 1571b5c, global route only). The lane's routed figures come from `lane_s25`: its tree and global route ran at commit 6761191 with the settings that 3d51330 commits, its detailed route at 3d51330 and its ECOs at fedd5f3 (`lane_s25_eco`) and 40a088a (`lane_s25_eco2`, without slew repair, the lane of record in `runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 2,670 Mpix/s | 2,672 Mpix/s, with the fabric model at the specification's bound of 280 ns | bench `workload` in `make test` (cases of commit e27d723), `runs/bench.rst` |
| latency, command to pixel | exactly 384 cycles | 384 in all twelve bench runs | same |
| bench runs | twelve pass, under 40 s together | twelve pass, 26.5 s of simulation | same |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (477 of 478; 4 of 786 points excluded with their reason in `signoff/dve.toml`) | same |
| mutants | 85% of 30, and 70% of 20 in control logic | top 29 of 30 and 18 of 20; lane 26 of 30 and 20 of 20 | `make test`; lane: `signoff run` on `lane_s25_eco` |
| lane setup and hold, both modes, SS and FF | no negative slack | setup -93.2 ps at SS (132 endpoints, span inputs and the window's select into bank 3), hold -42.8 ps at FF (484 span and fill input endpoints): open | `signoff run` on `lane_s25_eco2` |
| top setup and hold, both modes, SS and FF | no negative slack | setup -446.3 ps at SS, hold -304.5 ps at FF: open | `signoff run` on `top_s6` (no repair after global routing); since then `top_s14` (commit 1571b5c), against `lane_s25_eco2`'s routed views: setup -31.1 ps and hold -20.9 ps at global route, not routed |
| flat timing across the hierarchy | no negative slack | setup -638.1 ps (slow), hold -328.4 ps (fast), functional mode: open | `make check-flat-sta` on `lane_s8` and `top_s6` |
| port budgets | 70% of the period on each side of a lane and the block | 785 ps of the 1,122 ps period in both levels' SDC (R-6 closed) | `flow/sdc/` |
| lane clock tree | port-register skew within 56.1 ps, clock pins' edges within 60 ps (TT) | port skew 64.9 ps at SS (132 of 873 port registers over): open; clock slew passes | `signoff run` on `lane_s25_eco2` |
| IR drop, lane | at most 1% on each rail | 0.75% (`lane_s11e`); the ir check passes on `lane_s25_eco` | `signoff run` on `lane_s11e` and `lane_s25_eco` |
| IR drop, block | at most 2% on each rail, 3% with the lane | VSS 27.8%, VDD 3.0%: open; the grid is fixed since and not yet routed | `signoff run` on `top_s6` |
| power on the workload | reported | 70.6 mW a lane | `signoff run` on `lane_s25_eco2` |
| SLVT share | at most 25% at each level | lane 17.9% (15,039 of 83,920 cells, routed); top 9.7% (7,919 of 81,609, placed) | `scripts/slvt_share.tcl` on `lane_s25_eco` and on `top_s13`'s placement |
| lane utilization | 53% | 53.0% placed (core 34,105 um2), 58.5% routed (at most 65.4%) | `scripts/lane_utilization.tcl` on `lane_s22`'s placement and on `lane_s25_eco` |
| lane outline | about twice as wide as tall, at most 35,300 um2 | 263.14 x 132.84 um (1.98:1), 34,955.8 um2 | `lane_s22` |
| block outline | about three times as tall as wide, channels at most 12 um, at most 282,000 um2 | 324.00 x 853.20 um (2.63:1), channels 10.8 um, 276,436.8 um2 | `top_s13`'s floorplan |
| routing layers | lane below the top's layers | lane M2 to M5; top M2 to M7, with the grid's straps on M8 and M9 | `flow/dve_lane/config.mk`, `flow/dve/config.mk` |
| cells at RTL freeze | lane 73,000, top 72,000 (sign-off's count) | lane 73,087; top 71,755 | `signoff run` on `lane_s11e`; `top_s3` |
| placed cells | about 171,000 for the block | lane 78,653 standard cells placed; top 96,405 placed; block 568,323 placed (six lanes and the top): a miss, since the lane's datapath and the top's outstanding table and contexts synthesize to about three times the plan | placements of `lane_s22` and `top_s13` |
| macros | 60 `fakeram_256x64` | 60 (10 a lane) | `lane_s22` |
| lane routing | no violation | 1 rule marker at sign-off (M2 spacing beside the lead FIFO's west SRAM), LVS clean: open | `signoff run` on `lane_s25_eco2`, `runs/lane_s24.rst` |
| block routing | no violation | 521 violations (`top_s6`): open; global route leaves 32 overflows in `top_s14` (26 on M6) | `runs/top_s14.rst` |
| scan chains | every flip-flop on a chain | lane 4 chains of 2,817 and 2,818 (11,270 flops), shifting in the routed lane; block 27 chains, the top's balanced to 3,369 to 3,371 | floorplan check and `scripts/scan_shift.py` on `lane_s25_eco`; `scripts/scan_shift.py` on the routed `top_s6` |
| control outputs after reset | none unknown | none unknown at either level | `make check-x`, commit dca98cd |
| protocol models | no error | no error (2.4M and 0.43M states) | `make model`, commit 9b3032a |
| CI time | about 20 minutes | 875 s at the stop of commit a1800b4; 2,698 s locally on 3 cores | CI at the stop of a1800b4; `bash .ci/run` on a clean clone of 30c0518 with an empty HOME |

## What is closed and what is open

Closed:
- Specification, interface, design review (DR-1 to DR-24) and the two Murphi models.
- Bit-exact reference model and the twelve bench cases generated from it; full-size RTL of both levels passing all twelve at exactly 384 cycles, frozen at commit 917c7cf (the specification's RTL freeze section lists the changes since, each with its reason).
- The sustained workload at the fabric's 280 ns bound: 2,672 Mpix/s, no pixel late.
- Sign-off's rtl check passes all its items on the lane synthesized without implicit memories (`lane_s13`, `lane_s17`, `lane_s25_eco`).
- The lane routes LVS-clean, and its DRC, IR, clock-slew, gate-level simulation and mutant checks pass (`lane_s25_eco`).
- Floorplans of both levels by script: the lane's edge registers held beside their pins (mean 5.6 um, at most 11.6 um, `lane_s22`), its macro row 5.4 um east of the middle, the top's west spine designed from the data flow (global-route overflow from 15,983 in `top_s6` to 33 in `top_s11`), top placement that repeats against two lane views (`top_s8e`, `top_s8f`), and the top's chains balanced with lock-up latches at every lane entry and exit.
- Own checks, each seen to fail on a bad input: floorplan, supply rails, lane utilization, SLVT share, scan shift, scan-path proof, unknown outputs after reset, flat timing, hand-off views and the lane's modules against its netlist.

Open (each in `signoff/pending`):
- Lane closure. `lane_s25_eco2` is the lane of the current flow through detailed routing, ECO and sign-off (`runs/lane_s24.rst`): 24 of sign-off's checks pass, among them LVS, DRC, IR, clock slew, gate-level simulation, equivalence and mutants. Open: one routing marker beside the lead FIFO's west SRAM; setup -93.2 ps at SS (132 endpoints: the span inputs, and the window's select into bank 3, whose wires run from the middle of the lane to its east end); hold -42.8 ps at FF on the span and fill inputs, and port skew 64.9 ps against 56.1 ps, because the input registers along the west edge are clocked after the mean arrival that their budgets count from; 61 slew misses. The same ECO with slew repair (`lane_s25_eco`) read setup -565.4 ps from one buffer that routed with a 1,119 ps edge, so slew repair is off in the ECO. The tree step no longer puts delay cells on the banks' write data, which stalled setup repair at global route before (`lane_s22`): with global route's parasitics those pins keep over 200 ps of hold, so their hold is left to the ECO, and setup at global route reached -31.9 ps. Finding R-2 is thereby fixed for the write data; the input registers' clock (R-1, R-2) is still open, and hanging their leaves higher on the existing tree made them later (`lane_s26`). Two later trials on that clock (`runs/lane_s27.rst`): a branch of stacked buffers for the input leaves did not follow the tree between corners (134.5 ps ahead of the mean at SS at global route, `lane_s27`, stopped); split nets over the input leaves (`lane_s28`) routed to 1 violation, but its final report read -128.1 ps on the tag unit under the tree's west half, and its ECO, which routed only its own cells' nets, left 2,453 violations (`lane_s28_eco`), so it is not the lane of record. That ECO's new step, delay cells at the pins that hold repair leaves, brought hold to -2.0 ps in the flow's final report and stays in the flow; sign-off of that layout, not recorded, read hold -33.7 ps at FF, setup -80.6 ps, LVS 2 shorts, and port skew 63.7 ps with 2 of 873 registers over (132 in `lane_s25_eco2`).
- Top closure. The top has not been routed in detail since `top_s6`; `top_s11` reaches setup +0.26 ps and 33 overflows at global route with hold -149.3 ps left to the ECO. `top_s13` repeats that flow on the current top RTL against `lane_s22`'s views: 34 overflows, and at global route setup -129.0 ps (fill data into lane 5, -17.6 ps at the end of repair) and hold -137.2 ps (`runs/top_s13.rst`). `top_s14` is the first top against a routed lane's views (`lane_s25_eco2`): 32 overflows, setup -31.1 ps and hold -20.9 ps at global route (`runs/top_s14.rst`); it was not routed in detail, since the lane's and the top's detailed routes do not fit in memory together. Its grid fixes (channel rails, M8 and M9 at 10.8 um) have not been through routing or IR analysis.
- Flat timing, the block's clock tree, IR drop and layout checks, which follow from the two above.
- Top cells and placed cells against the estimate (see the table).
- Release 1.0: `make signoff` from an empty build rebuilds both levels and signs them off, but no session has run it through; it is not timed.
- Surviving mutants and weaknesses of the bench, with their arguments, are listed in `runs/bench.rst`.

The status as the README carried it before this layout, run by run, is in `runs/status_history.md`.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the own checks on the routed databases, flat timing among them; it fails if any of them fails |
| `make test-signoff-recipe` | `make signoff` with stand-in tools, which must fail when the flat timing check alone fails and pass when nothing fails |
| `make check-flat-sta` | flat timing of the block in OpenSTA, each lane bound to the lane's netlist and SPEF, every mode and corner |
| `make test-flat-sta` | the flat timing check on a cut SPEF, an unknown cell and a missing netlist, each of which must stop it |
| `make check-module-equiv` | the lane's modules proved equal to the RTL against its synthesized netlist, in place of sign-off's rtl check (`make test-module-equiv` shows it failing on a faulty RTL) |
| `make substitution` | the substitution table of the lane's planned arrays (`build/substitution/table.rst`) |
| `make early` | `signoff run --early` on the lane (`LANE_STAGE`, placed by default) and on the top's netlist |
| `make check-floorplan` | the floorplan check on the lane (`LANE_STAGE`) |
| `make check-x` | unknown control outputs after reset, both levels, in Icarus |
| `make check-lane-final` | the lane's own checks (floorplan, SLVT share, scan-path proof, utilization, scan shift) on its routed database after the ECO |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the placed lane, or of the placed block |
| `make ci` | what CI runs (`.ci/run`) |

The build folder `build/` may be a link to a cache; every result is rebuilt from committed files.
