# Guernsey-DVE

Guernsey-DVE is the perspective digital video effects engine of one mix/effects bank of a live-production switcher, in ASAP7 at 891 MHz. It serves four 4K/60p outputs or one 8K/60p output (2.376 Gpix/s). Each output pixel is mapped back into the source through a 3x3 homogeneous matrix with a per-pixel reciprocal, its level of detail comes from screen-space derivatives, and it is filtered trilinearly from a prefiltered pyramid in a tiled frame store read over AXI4. Every pixel leaves exactly 384 main cycles after its raster command. The block `dve` holds a top level and six identical hardened lanes `dve_lane`, each with ten `fakeram_256x64` macros (60 in all).

<img src="runs/top_s17h_final.png" alt="dve routed and filled, run top_s17h" width="150">

The block routed and filled (run `top_s17h`, the latest routed top, built from the RTL before line setup's home lane; its routing keeps 37 router violations and it is not signed off): the west spine (blue, standard cells) beside six lanes (grey, hard macros) with the channels between them. The top of the current RTL at global route is in `runs/top_s19h_grt.png` (run `top_s19h`). The latest signed-off lane, of the lane RTL before commit 00f4420, is in `runs/lane_s30h_eco4_vt_routed.png` (run `lane_s30h_eco4_vt`).

**The block is not signed off.** Neither level has reached SIGNOFF PASS, and release 1.0 has not been made. Every open item is listed in `signoff/pending` with its best figure and cause. `signoff` is a required tool (see Tools); only its SIGNOFF PASS counts as signed off.

## Targets and results

Each row names the run that gave its figure and, where it matters, the commit. Runs are listed in `runs/runs.rst`, each with a short record; the full sign-off runs are recorded in `runs/signoff.csv`. This table is as of the commit that last changed it. The current RTL is that of commit 00f4420: the layout runs' base is the RTL of commit 06921d6 with the mends listed in the design specification's RTL freeze section, of which line setup's home lane (5d79c71) reaches only the top and the window of a walk up the source rows (00f4420) reaches only the lane. No finished layout of either level is of the current RTL. The lane of 00f4420 is `lane_s33` (`runs/lane_s33.rst`), `make lane-final` from an empty build on a new machine: its flow route ended with 8 router markers at two macro edges and setup -89.6 ps before its hold ECO, whose route was still running when this table was written, so it has no sign-off. The top of the current RTL is `top_s19h` (`runs/top_s19.rst`): synthesis to global route against `lane_s33`'s views after its tree, with the clock gates driving their registers without trees of their own (commit 575ff00), and hold repaired on the global route. The context unit's corner at the core's west edge, where `top_s18mh`'s detailed route had not converged at 95% of its area filled, holds 73%; setup is -2.9 ps and hold -45.6 ps there. Its detailed route has not been run. The last finished layouts are therefore of earlier RTL, and the layout rows below come from them: the lane's from `lane_s30h_eco4_vt` (`runs/lane_s32.rst`, lane RTL of commit 1549895, before the walk window), `lane_s29`'s synthesis, placement and tree routed at a 15% derate (`lane_s30h`) with two hold ECOs and threshold swaps (commits ea78cd4 and 8e6383b), signed off with `--record` on 8e6383b; the top's from `top_s17h` (`runs/top_s17.rst`, the RTL before the home lane), placed against `lane_s30h_eco3_vt`'s views (commit aa0246f's flow), hold repaired at global route (`flow/grt_hold.tcl`, commit 847c7c2), routed and finished against `lane_s30h_eco4_vt`'s views, with sign-off's layout checks run on commit 4e32d27 (`--only`, not recorded; DRC and LVS not run). The databases of those runs were not on the machine that built `lane_s33`; their figures stand as recorded. Figures of runs from earlier RTL (`lane_s25_eco2`, `top_s6`, `top_s14`) are kept where no later run has one, and say so.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 2,670 Mpix/s | 2,672 Mpix/s, with the fabric model at the specification's bound of 280 ns | bench `workload` in `make test` on commit 00f4420 (six threads), `runs/bench.rst` |
| latency, command to pixel | exactly 384 cycles | 384 in all twelve bench runs | same |
| bench runs | twelve pass, under 40 s together | twelve pass, 26.4 s of simulation; the same twelve pass with `LANES` = 8 | same; `LANES` = 8 in a scratch copy of the RTL with the parameter's default changed |
| coverage | 90% of lines and branches | 99.8% of lines (1,705 of 1,708), 99.2% of branches (510 of 514; 4 of 829 points excluded with their reason in `signoff/dve.toml`); no run reaches the reset bridge's RESTART state | `make test` on commit 00f4420 |
| mutants | 85% of 30, and 70% of 20 in control logic | top 29 of 30 and 18 of 20 (00f4420); lane 26 of 30 (bar 26) and 20 of 20 | `make test` on 00f4420; lane: `signoff run` on `lane_s30h_eco4_vt` (lane RTL before 00f4420), and with `--only design,bench,coverage,mutants` on ecca703 (`runs/bench.rst`) |
| lane setup and hold, both modes, SS and FF | no negative slack | setup -41.9 ps at SS (18 endpoints, `span_valid` into the span input registers in the south-west corner), hold -17.9 ps at FF (1 endpoint, the window's entry data into bank 3's write data): open | `signoff run` on `lane_s30h_eco4_vt` |
| top setup and hold, both modes, SS and FF | no negative slack | `top_s17h`: setup -363.0 ps at SS (442 endpoints, `fill_slot[26]` into lane 5 through a 101 fF net with a 2.9 ns edge), hold -71.9 ps at FF in func (588 endpoints) and -76.1 ps in shift: open | `signoff run --only` on `top_s17h` (`runs/top_s17.rst`) |
| flat timing across the hierarchy | no negative slack | functional mode at slow, on the top's flow SPEF: setup -964.3 ps (1,030 endpoints, `fill_slot[26]` into lane 5), hold -50.5 ps (283 endpoints); shift mode setup -46.6 ps (slow), hold -79.8 ps (fast): open. Not run on a top of the current RTL, which has no detailed route | `lane_s30h_eco4_vt` in `top_s17h`: functional mode by `scripts/flat_sta.py --modes func --corners slow` on commit 645ac3b; shift mode by `make check-flat-sta` on commit 1a65a45 |
| port budgets | 70% of the period on each side of a lane and the block | 785 ps of the 1,122 ps period in both levels' SDC (R-6 closed) | `flow/sdc/` |
| lane clock tree | port-register skew within 56.1 ps, clock pins' edges within 60 ps (TT) | port skew 42.3 ps at SS, clock slew 18.0 ps at TT (mean port-register latency 369.2 ps at SS) | `signoff run` on `lane_s30h_eco4_vt` |
| IR drop, lane | at most 1% on each rail | VDD 0.71%, VSS 0.59% | `signoff run` on `lane_s30h_eco4_vt` |
| IR drop, block | at most 2% on each rail, 3% with the lane | VSS 2.07%, VDD 2.05%: open (`top_s6`, before the grid's channel vias were mended: VSS 27.8%) | `signoff run --only` on `top_s17h` |
| power on the workload | reported | 69.2 mW a lane | `signoff run` on `lane_s30h_eco4_vt` |
| SLVT share | at most 25% at each level | lane 18.3% (15,082 of 82,281 cells, routed); top 8.8% (9,372 of 106,546 cells, routed) | `scripts/slvt_share.tcl` on `lane_s30h_eco4_vt` and `top_s17h` |
| lane utilization | 53% | 52.8% planned (core 34,048.7 um2), 58.0% routed | floorplan and `signoff run` on `lane_s30h_eco4_vt` |
| lane outline | about twice as wide as tall, at most 35,300 um2 | 262.71 x 132.84 um (1.98:1), 34,898.4 um2 | `lane_s29` |
| block outline | about three times as tall as wide, channels at most 12 um, at most 282,000 um2 | 324.00 x 853.20 um (2.63:1), channels 10.8 um, 276,436.8 um2 | `top_s13`'s floorplan |
| routing layers | lane below the top's layers | lane M2 to M5; top M2 to M7, with the grid's straps on M8 and M9 | `flow/dve_lane/config.mk`, `flow/dve/config.mk` |
| cells at RTL freeze | lane 73,000, top 72,000 (sign-off's count) | lane 73,087; top 71,755 | `signoff run` on `lane_s11e`; `top_s3` |
| placed cells | about 171,000 for the block | lane 82,281 cells routed (`lane_s30h_eco4_vt`); top 106,546 routed (`top_s17h`, 8,653 of them HB delay cells from the hold repair); a miss, since the lane's datapath and the top's outstanding table and contexts synthesize to about three times the plan; the top of the current RTL has 93,777 cells after hold repair at global route (`top_s19h`), its clock gates having no trees of their own | `signoff run` on `lane_s30h_eco4_vt`; `signoff run --only` on `top_s17h`; `top_s19h` |
| macros | 60 `fakeram_256x64` | 60 (10 a lane) | `lane_s22` |
| lane routing | no violation | `lane_s30h_eco4_vt`: 2 sign-off markers at the west edge of the lead FIFO's low macro, LVS and DRC clean, the south-west corner clean: open; the lane of the current RTL (`lane_s33`) left 8 router markers at the west edge of the lead FIFO's low macro and the east edge of bank 3's high macro after its flow route, before its ECO | `signoff run` on `lane_s30h_eco4_vt`; `runs/lane_s33.rst` |
| block routing | no violation | `top_s17h`: 37 router violations after 20 iterations, 36 of them beside the lanes' west edges where the spine's buses meet lanes 2 and 4, and 3 shorts at sign-off: open; the top of the current RTL (`top_s19h`) has not been routed in detail | `runs/top_s17.rst`, `runs/top_s19.rst` |
| scan chains | every flip-flop on a chain | lane 4 chains of 2,817 and 2,818 (11,270 flops), shifting in the routed lane; block 27 chains, the top's balanced to 3,369 to 3,371 | floorplan check and `scripts/scan_shift.py` on `lane_s25_eco`; `scripts/scan_shift.py` on the routed `top_s6` |
| control outputs after reset | none unknown | none unknown at either level | `make check-x`, commit dca98cd |
| protocol models | no error | no error (2.4M and 0.43M states) | `make model`, commit 9b3032a |
| CI time | about 20 minutes | 776 s at the stop of c1547ef; 1,357 s locally on 4 cores beside a detailed route of the top | CI at that stop; `bash .ci/run` on a clean clone of df89c03 with an empty HOME |

## What is closed and what is open

Closed:
- Specification, interface, design review (DR-1 to DR-24) and the two Murphi models.
- Bit-exact reference model and the twelve bench cases generated from it; full-size RTL of both levels passing all twelve at exactly 384 cycles, frozen at commit 917c7cf (the specification's RTL freeze section lists the changes since, each with its reason).
- The sustained workload at the fabric's 280 ns bound: 2,672 Mpix/s, no pixel late.
- The defects found at the ports of `dve` after the last layout, each mended at its cause with a bench case that failed before the mend (the RTL freeze section of the design specification names them): a LINE_START and a BEAT alternating every cycle lost words (contexts4k); spans went to the lowest free lane, whose windows ran out below the full rate (rate2376); a lookup with less room than its requests in the lane's queue left its pixel late (keystone); after an AR hold a straddled 8K line stayed late (reset_fabric); a request of frame n was addressed from frame n + 2's pyramid (framestart); a trilinear rotation walking up the source rows below the full rate sent every span of a tile column to two lanes, which ran out of windows (rotate_birdseye's fifth frame); the same walk in four-beat spans left two spans in one lane within the reuse delay while other lanes idled, and a window opened at every lookup, so the lane ran out of windows (rotate_birdseye's sixth and seventh frames, mended in the lane's tags, commit 00f4420). The return FIFO's pointers are cleared only through the reset round (found by the crossing proof on the earlier RTL), a main reset that finds the reset bridge in its release state waits there until the acknowledge falls (found by the crossing proof with one main reset more), and `make signoff` runs the flat timing check and the crossing proof and fails with either (`make test-signoff-recipe`).
- Sign-off's rtl check passes all its items on the lane synthesized without implicit memories (`lane_s13`, `lane_s17`, `lane_s25_eco`).
- The lane of the current RTL routed with no violation, DRC and LVS clean (`lane_s29`). With the register tree's detours gone (`lane_s30h` and its ECOs), its port skew, clock slew, IR, DRC, LVS, gate-level simulation, equivalence, rtl and mutant checks pass (`lane_s30h_eco4_vt`).
- The crossing proof passes by k-induction on the current RTL, with one reset at a time (`make check-crossing`, 77 s) and with one main reset more in the request or release state of a round (`make check-crossing-second-reset`, 63 s), and each of its planted faults fails (`make test-crossing`, `make test-crossing-faults`).
- Floorplans of both levels by script: the lane's edge registers held beside their pins (mean 5.6 um, at most 11.6 um, `lane_s22`), its macro row 5.4 um east of the middle, the top's west spine designed from the data flow (global-route overflow from 15,983 in `top_s6` to 33 in `top_s11`), top placement that repeats against two lane views (`top_s8e`, `top_s8f`), and the top's chains balanced with lock-up latches at every lane entry and exit.
- Flat timing's functional mode runs: the scan inputs that the top's lock-up latches drive are taken from the latches' fanout as the SDC leaves them (commit 645ac3b), and an SDC that leaves another register input unconstrained stops the check.
- Own checks, each seen to fail on a bad input: floorplan, supply rails, lane utilization, SLVT share, scan shift, scan-path proof, unknown outputs after reset, flat timing, hand-off views and the lane's modules against its netlist.

Open (each in `signoff/pending`):
- Lane of the current RTL. The lane's tags changed in commit 00f4420, so `lane_s30h_eco4_vt` (below) is of the earlier lane RTL. `lane_s33` (`runs/lane_s33.rst`), `make lane-final` from an empty build, routed in 110 minutes to 8 router markers at the west edge of the lead FIFO's low macro and the east edge of bank 3's high macro, with setup -89.6 ps and 140 hold endpoints at its finish report; its hold ECO, which routes the lane again, was running at this commit, and it has no sign-off. `make check-module-equiv` passes on its synthesized netlist. The recipe holds one hold ECO and threshold swaps; `lane_s30h_eco4_vt`'s second ECO was not made part of it.
- Lane closure of the earlier lane RTL. In `lane_s29` the global router, at the platform's 25% layer derate, detoured the register tree's west half to the lane's south edge, and the launch of the worst path was clocked 139 ps after its capture. At 15% (`lane_s30h`, `runs/lane_s30.rst`) sign-off gives setup -89.4 ps, hold -14.3 ps, 53 slew misses and 34 routing markers in the lane's south-west corner, where the supply via stacks under the M5 straps stand among the span input registers' pins. A derate of that corner alone made the global router detour the rest of the lane around it (`lane_s30h_eco2`, `runs/lane_s31.rst`: routing clean, setup -310.8 ps). The hold ECO of `lane_s30h` (slew by driver size, setup by sizing, each remaining hold delay placed up its path ahead of the window's select) estimated setup +5.0 ps and hold +5.8 ps on `lane_s30h`'s wires, but its detailed route routes the whole lane again: `lane_s30h_eco3` routed to 3 markers at the lead FIFO's macro with the south-west corner clean, LVS and DRC clean, and setup -127.0 ps and hold -26.7 ps at sign-off. Threshold swaps that keep every wire (`lane_s30h_eco3_vt`) bring that to setup -37.6 ps (13 endpoints) and hold -22.8 ps (28 endpoints), both at bank 3's write data, with 232 slew misses on the window's select buffers. A second ECO routed from the guides that each net already had (`lane_s30h_eco4`, `runs/lane_s32.rst`) followed the earlier route iteration by iteration and mended bank 3's write data, but the nets that it changed in the south-west corner routed around the via stacks there: a delay cell 10 um from its driver took 59.6 um of wire. With threshold swaps (`lane_s30h_eco4_vt`) sign-off gives setup -41.9 ps (18 endpoints, `span_valid` into the span input registers), hold -17.9 ps at one endpoint, 98 slew misses (worst 0.431 ns on the window's select buffers, whose nets run 190 to 265 um) and 2 markers at the lead FIFO's macro, with LVS, DRC, IR, clocks and mutants passing. Next: room around the via stacks beside the span input registers and beside the lead FIFO macro's pins, which needs a new placement and route, and buffers on the select's long nets.
- Top closure. The top of the current RTL has no detailed route. `top_s19h` (`runs/top_s19.rst`) left global route with 3 overflowing M6 edges and setup +7.17 ps, and after hold repair there setup -2.9 ps and hold -45.6 ps (TNS -0.48 ns). Its clock gates drive their registers without trees of their own (commit 575ff00): the tree builder had put three BUFx12f under each gate clone, 9,715 in all, and those in the context unit's corner at the core's west edge took it to 87% of its area after the tree (`top_s19e`); that corner now holds 66% after the tree and 73% after hold repair. Its detailed route was not run in the session that made it, because the lane's route ran beside it and the top's route needs the whole machine with swap. Before that, `top_s18mh` (`runs/top_s18.rst`) left global route with no overflow and setup +0.48 ps, and 1 slew miss after hold repair with 20% margins on the global route's electrical repair, but its detailed route needed more than the machine's 47 GB and, run with swap, stood at 45,693 violations after five iterations (`top_s17h`: 4,413); it was stopped. Most markers lie at the core's west edge around y 520 to 560 um, among the context unit's cells, whose gate clones and clock buffers filled that corner to 95% (`top_s17h`: 90%). `top_s17h` is the latest routed top, built from the RTL before line setup's home lane (`runs/top_s17.rst`): global route with no overflow and setup at +1.06 ps, hold repaired there (7,429 endpoints, -181.8 ps, down to -121.9 ps with 8,653 delay cells, setup -18.8 ps), then a detailed route of 2 hours at 47.4 GB that left 37 violations, 36 of them beside the lanes' west edges. Against `lane_s30h_eco4_vt`'s views, sign-off's layout checks give setup -363.0 ps (a fill-slot net to lane 5 that took a 2.9 ns edge), hold -76.1 ps, 849 slew misses, port skew 103.8 ps at the pixel merge's outputs and IR 2.07%. DRC, LVS and a recorded sign-off of the top were not run. Next: the pin band at the lanes' west edges, the long fill nets to the far lanes, the merge's output skew, and an ECO whose route keeps each net's guide.
- The crossing proofs do not cover a fabric reset inside the round of another reset, a main reset while the fabric side is still in reset, or a main reset that falls again before its synchronizer has settled (`runs/bench.rst`). The reset bridge's RESTART state is laid out in `top_s17h`, which is not signed off.
- Flat timing, the block's clock tree, IR drop and layout checks, which follow from the two above. Flat timing's functional mode now runs (commit 645ac3b): 48 of the 50 unconstrained register inputs were scan inputs that the top's lock-up latches drive, whose paths the SDC makes false in that mode, and the check now takes exactly the latches' fanout as such. It has not run on a top of the current RTL.
- Top cells and placed cells against the estimate (see the table).
- Release 1.0: `make signoff` from an empty build rebuilds both levels and signs them off, but no session has run it through; it is not timed.
- Surviving mutants and weaknesses of the bench, with their arguments, are listed in `runs/bench.rst`.

The status as the README carried it before this layout, run by run, is in `runs/status_history.md`.

## Tools

Required: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout and Python 3. SymbiYosys (`sby`) with ABC and Yices is needed for `make check-crossing`, and `rumur` (Debian package) for `make model`.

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
| `make lane-final`, `make top-final` | each level through routing, the final report and GDS. The lane gets its hold ECO (`flow/eco_hold.tcl`, every net keeping its guide) as variant `FLOW_VARIANT_hold` and threshold swaps (`flow/eco_vt.tcl`) as `FLOW_VARIANT_eco`; the top gets its hold repair on the global route (`flow/grt_hold.tcl`) as `FLOW_VARIANT_eco`, which is then routed in detail and finished. The `_eco` variants are what the views, the hand-off and sign-off take |
| `make lane-views`, `make top-views` | each level's LEF and Liberty (slow, typical, fast, one session a corner) from its routed layout |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and SDC gathered in `build/handoff`, stopping on any that is missing |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the own checks on the routed databases, flat timing among them; it fails if any of them fails |
| `make test-signoff-recipe` | `make signoff` with stand-in tools, which must fail when the flat timing check alone fails and pass when nothing fails |
| `make check-flat-sta` | flat timing of the block in OpenSTA, each lane bound to the lane's netlist and SPEF, every mode and corner |
| `make test-flat-sta` | the flat timing check on a cut SPEF, an unknown cell, constraints that leave a register input unconstrained where no lock-up latch drives it, and a missing netlist, each of which must stop it |
| `make check-module-equiv` | the lane's modules proved equal to the RTL against its synthesized netlist, in place of sign-off's rtl check (`make test-module-equiv` shows it failing on a faulty RTL) |
| `make substitution` | the substitution table of the lane's planned arrays (`build/substitution/table.rst`) |
| `make early` | `signoff run --early` on the lane (`LANE_STAGE`, placed by default) and on the top's netlist |
| `make check-floorplan` | the floorplan check on the lane (`LANE_STAGE`) |
| `make check-x` | unknown control outputs after reset, both levels, in Icarus |
| `make check-crossing` | the clock-crossing unit (both FIFOs, the reset bridge, the fabric side and the fill return) proved in SymbiYosys with synchronizers that resolve a cycle early or late: no word read that was not written since a reset, no fill error from a reset alone (under a minute; `make test-crossing` and `make test-crossing-faults` show it failing on planted faults) |
| `make check-crossing-second-reset` | the same proof with one main reset more, falling in the request or release state of a round once the fabric side has cleared its alarm (about a minute) |
| `make check-lane-final` | the lane's own checks (floorplan, SLVT share, scan-path proof, utilization, scan shift) on its routed database after the ECO |
| `make check-scan`, `make check-scan-top` | scan shift through every chain of the placed lane, or of the placed block |
| `make ci` | what CI runs (`.ci/run`) |

The build folder `build/` may be a link to a cache; every result is rebuilt from committed files.
