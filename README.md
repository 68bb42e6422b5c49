# Guernsey-DVE

Guernsey-DVE is the perspective digital video effects engine of one mix/effects bank of a live-production switcher, in ASAP7 at 891 MHz. It serves four 4K/60p outputs or one 8K/60p output (2.376 Gpix/s). Each output pixel is mapped back into the source through a 3x3 homogeneous matrix with a per-pixel reciprocal, its level of detail comes from screen-space derivatives, and it is filtered trilinearly from a prefiltered pyramid in a tiled frame store read over AXI4. Every pixel leaves exactly 384 main cycles after its raster command. The block `dve` holds a top level and six identical hardened lanes `dve_lane`, each with ten `fakeram_256x64` macros.

![dve_lane after placement, run lane_s2](runs/lane_placed.png)

The lane after placement (run `lane_s2`): the macro row of five facing pairs across the middle, commands and fills on the west edge, pixels on the east edge.

## Targets and results

Figures come from the commit named in each row. Runs are listed in `runs/runs.rst`, each with a short record.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained throughput | at least 2,670 Mpix/s | 2,672 Mpix/s | bench `workload`, `signoff --only bench`, commit 91ee8d6 |
| latency, command to pixel | exactly 384 cycles | 384 in all twelve runs | bench, commit 91ee8d6 |
| bench runs | twelve pass | twelve pass (71 s at -j 6) | `signoff --only lock,design,bench`, commit 91ee8d6 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 15 of 20 in control logic | `signoff --only lock,design,bench,mutants`, commit e92d78d |
| lane cells, synthesized | 52,000 planned, 78,000 at most | 73,097 | `lane_s2` (lane RTL of b42fafa) |
| top cells, synthesized | 30,000 planned, 45,000 at most | 79,722 (lanes as one cell each) | `top_s2b` (top RTL of 91ee8d6) |
| lane setup slack at placement (SS, 5% OCV, 35 ps, ideal clocks) | no worse than -56 ps | +35.1 ps | `lane_s2`, lane RTL of b42fafa, flow of 95e22ca |
| top setup slack at placement | no worse than -56 ps | -86.4 ps in the flow's report, -36.4 ps with the committed SDC (one endpoint, `scan_out[26]`); the committed flow run again gave -1,127.0 ps | `top_s2c` (top RTL of 91ee8d6, lanes from `lane_s2`); `top_s2d` (flow of 5bd5b30) |
| top outline | about three times as tall as wide, channels at most 12 um | 324.0 x 853.2 um (2.63:1), channels 10.8 um, west spine 50.7 um | `top_s2c`, floorplan check |
| SLVT share, top | at most 25% | 9.5% (7,786 of 81,655 cells) | `top_s2c`, `scripts/slvt_share.tcl` |
| early sign-off, top | constraints clean | PARTIAL, all five checks pass (paths through the lanes not judged: no Liberty given for `dve_lane`) | `signoff run --early` on `top_s2b` |
| lane utilization | 53% | 52.9% (core 34,091 um2) | `lane_s2`, `scripts/lane_utilization.tcl` |
| lane outline | about twice as wide as tall | 263.0 x 132.8 um (1.98:1) | `lane_s2`, floorplan check |
| scan chains in the lane | every flip-flop on a chain | 4 chains, 11,270 scan flip-flops | `lane_s2`, floorplan check |
| SLVT share, lane | at most 25% | 19.1% (14,117 of 73,997 cells) | `lane_s2`, `scripts/slvt_share.tcl` |
| early sign-off, lane | constraints and taps clean | PARTIAL, all five checks pass | `signoff run --early` on `lane_s2` |
| lane clock tree, trial | skew, setup and hold met | setup +1.8 ps, hold -36.3 ps after 530 hold buffers | `lane_s2` clock tree step |
| protocol models | no error | no error (2.0M and 0.43M states) | `make model`, before the merge window (DR-24) |
| CI time | about 20 minutes | 37 min 52 s on eight cores | clean clone, commit 95e22ca flow |

## What is closed and what is open

Closed:
- Specification, interface, review table (DR-1 to DR-24) and the two Murphi models.
- Bit-exact reference model and the twelve bench cases generated from it, including frames that reach the four mutants that the bench missed before and a framestart case that holds an AR across two frame starts (DR-23).
- Full-size RTL of the lane and the top, passing all twelve bench runs at exactly 384 cycles. DR-23 is in the RTL.
- The lane: 73,097 cells synthesized (ceiling 78,000), placed on its designed floorplan at +35.1 ps, no clock-gate enable fed from an input pin.
- Mutants: 26 of 30 caught, and 15 of 20 in control logic, at commit e92d78d (both bars met).

Open:
- Top timing at placement is not settled. Run `top_s2c` met every register-to-register path and missed only on `scan_out[26]` (-86.4 ps, or -36.4 ps with the committed SDC), but the same netlist placed again with the committed flow (`top_s2d`) missed by 1,127 ps: the span spine's upper pair registers landed far from their lanes. They need a region beside their lane pair, and line setup's pop path a shorter route, before a run can be trusted to repeat. The block is 2.63:1 rather than 3:1, because a 21 um west spine spread the top's logic (run `top_s2b`, -441.9 ps). The early sign-off of the placed top does not judge paths through the lanes, since `signoff/dve.toml` names no Liberty for `dve_lane` yet.
- Top cells. The top synthesizes to 79,722 cells against the ceiling of 45,000 (1.5 times the planned 30,000). Its largest units are the outstanding table (22,109, of which the 128 IDs' lanes and slots are 5,376 flip-flops), line setup (15,706) and the contexts (11,491, almost all storage). `LANES` stays at 6, the smallest value allowed, and the block comes to about 518,000 cells against the 171,000 target. The specification carries the measured sizes.
- The merge window (DR-24) is not in the message model, which still merges with every open burst, and the wait-for-a-lane search has not been repeated with line setup's holds behind a committing FRAME_START.
- Mutants that survive the bench though the bars are met: the busy bit of an ID held set after its last beat, a row-valid bit of the second texel read, a context's register-write decode, a reciprocal shift constant and five in control logic (listed in the mutant run's report). Each needs a better test. Coverage has not been measured.
- The lane's clock tree (trial on `lane_s2`): setup +1.8 ps, hold -36.3 ps after 530 hold buffers, at the lane's edge registers whose inputs have no minimum delay. Global routing, detailed routing, GDS, hand-off views and a full `signoff run` at either level have not been run.
- CI takes 37 min 52 s on eight cores against the 20 minutes aimed at: the lane's synthesis and global placement take about 24 minutes of it.

## Tools

Required: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3. `rumur` (Debian package) is needed for `make model` only.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/dve.toml --only lock,design,bench,mutants` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-cases` | regenerates the cases into `build/` and compares them with the committed ones |
| `make model` | runs both Murphi models (outside CI) |
| `make platform` | run-time copy of the ASAP7 platform without `fakeram_256x128` |
| `make lane-place` | the lane from RTL through detailed placement |
| `make lane-global-place` | the lane from RTL through global placement (what CI runs) |
| `make lane-cts`, `make lane-grt` | the placed lane through its clock tree, and through global routing |
| `make top-netlist` | the top's netlist alone, against a timing view of the lane's floorplan |
| `make top-place` | the top through detailed placement, with the lanes' placed views |
| `make early` | `signoff run --early` on the lane (`LANE_STAGE`, placed by default) and on the top's netlist |
| `make check-floorplan` | the floorplan check on the lane (`LANE_STAGE`) |
| `make ci` | what CI runs (`.ci/run`) |

The build folder `build/` may be a link to a cache; every result is rebuilt from committed files.
