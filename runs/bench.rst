=========================
Bench runs on the full RTL
=========================

The twelve runs of ``designs/dve.json`` were run in a local Verilator build
(the same sources and plusargs that ``signoff`` uses) after each RTL commit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed
     - Failing runs
   * - 38509dc
     - 0 of 12
     - all, on pixel values: the datapath still had the 64-entry reciprocal
   * - a6110fa
     - 7 of 12
     - framestart, rotate_birdseye, reset_main, reset_fabric, overload
   * - 684212c
     - 8 of 12
     - framestart, rotate_birdseye, reset_main, reset_fabric
   * - 4ded2c2
     - 11 of 12
     - rotate_birdseye
   * - 1a4ba5b
     - 12 of 12
     -
   * - 075a73d
     - 12 of 12
     - (``signoff --only lock,design,bench``; overload passes only with the new watchdog)
   * - 91ee8d6
     - 12 of 12
     - (``signoff --only lock,design,bench``, 71 s for all runs at -j 6)

At a6110fa every beat left at exactly 384 cycles, and the workload run gave
``FIGURE sustained_mpix_per_s 2672``. The failures were these.

framestart. The last pixels of frame A read pyramid Q, which frame B had
applied, because their fills were addressed from the active bases. The fills
now take the bases kept for the ended frame (DR-22).

reset_main. ``px_data`` stayed non-zero with ``px_valid`` low after the
reset, because the merge stages reset their valid bits but not their data::

    BENCH FAIL px_data or px_late not zero with px_valid low at launch edge 793

The merge stages now carry no reset at all; the lanes drive zeros in reset, so
the stages flush within three cycles.

reset_fabric. Pixels were late beyond the window that the case allows after
``aresetn``. The run passes from 4ded2c2, after two changes: the reorder
window drops its beats at ``fill_cancel`` and returns their credits (684212c,
DR-21), and the fill arbiter drops the requests that reach it in the cancel
window (DR-20). Which of the two cured the run was not isolated.

overload. The run ended on its watchdog with two bursts never accepted::

    BENCH FAIL fabric not idle at the end: 2 bursts outstanding, arvalid 0

It passes from 684212c, whose top changes were committed together with the
window change; the cause was not isolated either.

rotate_birdseye. Six pixels of lane 1 were late near the start of the run::

    beats 1184: 1184 appeared, 0 vanished; pixels 3546 correct, 6 late

A probe build (not committed) showed that every one was a lookup refused for
lack of room in the lane's request queue. The fill arbiter had stopped taking
requests because its admission check on the 8-deep AXI4 request crossing
FIFO reads a count that lags by the pointer round trip, so it refused 24 of
62 cycles while the fabric side sat idle. Slots, credits, the window and read
timing were not involved. The FIFO is now 16 deep, and the run passes with
3,552 pixels correct and none late. The model's fill estimate has no term for
the request rate that the engine accepts, so it could not flag this case.

At 1a4ba5b ``signoff run signoff/dve.toml --only lock,design,bench`` passes
all sixteen bench items, and ``signoff run signoff/dve_lane.toml --only
lock,design,bench`` tests every lane through the top's bench.

Workload at the fabric's bound
==============================

The fabric model returns each burst at a random time between half its
latency setting and 12 ns under it, so at ``+latency_ns=280`` no burst came
later than about 268 ns and most came near 205 ns. The workload run now uses
``+latency_ns=280 +latest=1``, with which every burst returns at the end of
its window. It passes with no late pixel (commit 9d45383)::

    beats 2397: 2397 appeared, 0 vanished; pixels 7191 correct, 0 late
    fabric: 602 bursts, 1798 beats, 0 error beats, peak 92 outstanding, 0 out of order, 0 interleaved beats, 0 past 280 ns
    FIGURE latency_cycles 384
    FIGURE sustained_mpix_per_s 2672

The throughput does not move, because a pixel leaves exactly 384 cycles after
its span and only late pixels would lower it. In a scratch copy of the model
with every burst at the end of its window, the run still passed at 290, 300
and 310 ns and went late at 320 ns (``BENCH FAIL beat 308 (line 330) pixel 0
late``), which fits the 21 cycles of queueing margin in the lead FIFO delay.
That probe is not a committed run.

Lane mutants in the tags' forward
=================================

The lane's mutant check on ``lane_s17_eco`` (``signoff run
signoff/dve_lane.toml -D variant=lane_s17_eco``, sources of commit 1c3dc56)
passed its bars and left six survivors, two of them in control logic::

    survivor 104 (control): rtl/dve_lane_tags.sv:422: u_tags.new_from[2] inverted as the condition of 'new_from[2 * j] ? prior_onehot[0] : prior_onehot[1]', in the logic of u_tags.new_onehot
    survivor 106 (control): rtl/dve_lane_tags.sv:412: '(prior_onehot[u] & decide_hit_onehot[j]) != '0' stuck at 1 in 'prior_valid[u] && (prior_onehot[u] & decide_hit_onehot[j]) != '0', in the logic of u_tags.killed

Both sit in the forward of DR-19, by which a lookup corrects its hits for the
lookup decided one cycle before it. Mutant 104 gives the second tile column
of a lookup the wrong slot when that column is a window that the previous
lookup has just allocated, which can only happen when both lookups are at
one level. Mutant 106 drops the slot compare between the second column and
the previous lookup's first column. A hit there is then dropped whenever the
previous lookup allocated, and a row counts as pending whenever the previous
lookup asked for a row of the same index in any window.

A probe build (not committed) that watched the forward in every lane showed
that no run had two consecutive lookups at one level, so the forward between
lookups of one level never acted and mutant 104 could change no output. With
mutant 106 on, each wrongly dropped hit read its window again
(``scale_translate`` issued 412 bursts instead of 397 and passed), and the
rows that it left out were asked for by the lookups of the next pixels in
time, so no pixel went late.

Two BEATs were added to the generated cases, each in a frame of its own 320
cycles after the last BEAT before it. In ``keystone`` the level steps from 0 to 1
between pixels 2950 and 2951 of line 1000, and both pixels read texel
columns 495 and 496 of level 1, so the lookup of pixel 2951 must find both
tile columns in the windows that the level 1 lookup of pixel 2950 allocated
in the cycle before. In ``rotate_birdseye`` the last pixel of one BEAT needs
row 977 of level 0 and row 489 of level 1 in both tile columns 91 and 92,
rows of the same index, and no later lookup of the lane asks for row 489 of
column 92. The runs were repeated from the check's own commands, with the
bench model that it built and the new cases:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Without the mutant
     - With the mutant
   * - 104
     - ``keystone``
     - BENCH PASS
     - ``BENCH FAIL beat 896 (line 2328) pixel 1 is b6fe732060f08ed0, expected c6be4d7036304910``
   * - 106
     - ``rotate_birdseye``
     - BENCH PASS
     - ``BENCH FAIL beat 1184 (line 2455) pixel 1 late``, and pixel 2 late

The lane's check, run again on these cases (``signoff run
signoff/dve_lane.toml -D variant=lane_s17_eco --only lock,design,bench,mutants``
at commit e27d723), catches both::

    PASS  mutants      2 of 2 items passed, 700 s
    104,control,caught,test=keystone,"rtl/dve_lane_tags.sv:422: u_tags.new_from[2] inverted ..."
    106,control,caught,test=rotate_birdseye,"rtl/dve_lane_tags.sv:412: '(prior_onehot[u] & decide_hit_onehot[j]) != '0' stuck at 1 ..."

Bench time is sign-off's ``rtl_simulation_s``, from ``signoff run
signoff/dve_lane.toml --only design,bench -j 3`` on exports of commits
1c3dc56 and bd05c5f (whose cases differ from those of e27d723 only in a
note), twice each on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cases of 1c3dc56
     - Cases of e27d723
   * - lane mutants caught, all
     - 26 of 30 (check on ``lane_s17_eco``)
     - 26 of 30
   * - lane mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - bench cycles, twelve runs
     - 54,015
     - 54,690
   * - bench time, twelve runs
     - 22.3 s, 22.8 s
     - 22.6 s, 24.1 s

The two frames add 334 and 341 cycles to ``keystone`` and
``rotate_birdseye``, and the difference in time is within the spread of the
repeats. The checks of ``make test`` on the new cases (``signoff run
signoff/dve.toml --only lock,design,bench,coverage,mutants``) pass: 26.5 s of
simulation, 100% of lines and 477 of 478 branches, and 29 of 30 top mutants
with 18 of 20 in control logic, as before. The probe build, run on the new
cases, sees the forward between lookups of one level act once in the whole
bench, in lane 0 of ``keystone``.

The four survivors that remain change no output that a bench run can check.

- 4 ties the test enable of ``u_tags.g_slot[31].u_key_gate`` to 0. That pin
  is ``test_mode``, which the testbench holds at 0 in every run, as the
  functional mode requires. The RTL has no scan chains (``scan_out`` is tied
  to 0), so the pin shows only in the scan shift simulation of the netlist,
  which the check does not run. Sign-off sets such a mutant aside only for an
  input that its configuration holds at 0 as inserted, and ``test_mode`` is a
  port of the RTL.
- 16 holds the lane's context-valid register at 1. A context's active copy
  is loaded only by the FRAME_START that makes it valid and is cleared with
  the valid bit by a main reset, and the line bases of an invalid context
  come from its zero matrix. Every span of an invalid context therefore has
  hw = 0 and a w step of 0, so each of its pixels fails the reciprocal's range
  check and leaves as a no-source pixel through ``w_ok``. The register feeds
  nothing else. In the lane alone, with free inputs, the check's proof finds
  a difference, which the top cannot produce.
- 21 and 23 hold a row's first-half flag at 1, for row 0 of slot 15 and for
  every row. The two beats of a row arrive in order and each bank writes its
  oldest waiting word first, so the second half is never written before the
  first, although the window may report it first. The mutants therefore make
  a row valid, and clear its pending bit, at most a few cycles early with both
  halves in the banks. A slot can become eligible early only when its fill
  ends more than the reuse delay after the slot's last reference, which takes
  a held address channel or an overload, where the cases allow late pixels.
  None of this can put a wrong texel in a pixel, and no run requires a given
  pixel to be late.

Crossing proof
==============

``make check-crossing`` runs ``tests/crossing/crossing_proof.sh``, which
proves the crossing unit of ``dve`` in SymbiYosys by k-induction, with smtbmc
and Yices at depth 4 and abc pdr beside it. On commit 7d79a20 it passes in
77 s with two jobs against its limit of 1,200 s (abc pdr alone had been
undecided after 3,600 s on the RTL of b05c71d). With synchronizers that
resolve a cycle early or late and one reset at a time, the main side takes
only return words written since they were last read, the fabric side issues
only requests written since they were last read, no entry is written over
before it is read, a reset alone sets no fill error, and both AXI4 handshake
outputs are low while ``aresetn`` is low.

``make check-crossing-second-reset`` proves the same properties with one
main reset more. Its pin may fall in the REQUEST or RELEASE state of any
round, the power-up round included, once the fabric side has cleared its
alarm and both earlier resets have passed their synchronizers. On 7d79a20 it
passes by k-induction in 63 s. On 198e3ee, where the pin could fall in
RELEASE only, abc pdr found a counterexample at step 38 in 126 s: the reset
sent the bridge back to REQUEST under the old acknowledge, the main side
passed through RELEASE to RUN, and it read a return entry that the fabric
side had cleared for the new request. The bridge now waits in RESTART, with
the request low, until the acknowledge falls.

At power-up both pins stay low until each domain has had five clock edges,
then the main domain five more, and after those the fabric domain four. The
bridge's state register can start in RESTART, which it leaves only once the
fabric side's reset has cleared the acknowledge and the synchronizer shows
it, so the main domain needs its fifth settling edge (fault settle_short).
The fabric's edges come last so that the fabric side sees the request before
the pins rise. At 891 MHz and 1.0 GHz the whole sequence takes at most
15.3 ns, within the 16 ``aclk`` cycles that ``aresetn`` must stay low.

The induction rests on nine groups of strengthening invariants in the
harness, which are asserted and proved with the properties. Each group fails
on a planted fault of its own. ``tests/crossing/crossing_proof.sh FAULT``
runs one fault and passes only when the proof ends in a counterexample, and
``make test-crossing-faults`` runs them all (all fourteen failed as
required at 7d79a20, in 12 min 42 s with two jobs). The last four run with
the second main reset.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change in the proof's copy
     - Fails
     - Step, time
   * - reset_clear (``make test-crossing``)
     - the fabric side clears its FIFO pointers on its own reset
     - windows, contents
     - 46, 106 s
   * - reset_counted
     - the fabric side keeps its burst count through its reset
     - power-up
     - 9, 17 s
   * - gray_late
     - a FIFO's Gray write pointer lags its binary one by a push
     - pointers
     - 1, 5 s
   * - reset_anytime
     - either reset pin may fall at any time
     - reset pins
     - 27, 12 s
   * - clear_early
     - the main side clears its pointers in the request state too
     - handshake
     - 29, 26 s
   * - read_half
     - the acknowledge falls before the return read pointer is seen at zero
     - main pointers in a round, windows, contents
     - 36, 93 s
   * - binary_sent
     - a FIFO sends its binary write pointer across
     - main pointers in a round
     - 26, 12 s
   * - pointer_back
     - a pointer's synchronizer may go back to its oldest stage
     - the fabric side issues a stale request, windows
     - 40, 58 s
   * - error_word
     - the fabric side stores each beat with its error bit inverted
     - contents
     - 38, 101 s
   * - settle_short
     - the main domain has four settling edges at power-up, not five
     - power-up (from step 17, the bridge in RESTART), windows, RESTART
     - 24, 24 s
   * - restart_skipped
     - a main reset in RELEASE sends the bridge back to REQUEST at once, as on 198e3ee
     - handshake
     - 36, 86 s
   * - restart_early
     - a main reset in REQUEST also waits in RESTART
     - RESTART
     - 33, 59 s
   * - restart_request
     - the request is high in RESTART too
     - handshake
     - 36, 89 s
   * - round_ends
     - the round may end with the second reset on its way to the bridge
     - reset pins, second reset
     - 40, 66 s

Cases of the command path, lane choice, request queue and fill path
====================================================================

Five runs gained a case each for a defect found at the ports of ``dve``
(commits 52455e6 to f64ee74). Each failed on 534a282 and passes on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - On 534a282
   * - contexts4k
     - 48 pairs of LINE_START and BEAT at one word a cycle, then 48 with the LINE_STARTs on another context
     - ``st_packet_error`` set with no refused word, BEATs missing, wrong pixels with ``px_late`` clear
   * - rate2376
     - 64 one-beat spans on random tiles, one every 8 cycles
     - late pixels from the 29th span, every span on lane 0
   * - keystone
     - one perspective BEAT whose second pixel needs four one-row requests behind the five of the first
     - pixel 1 late
   * - reset_fabric
     - a straddled 8K line with ``m_axi_arready`` held low for 100 cycles, the last 300 BEATs strict
     - all 300 late
   * - framestart
     - frames H, I and J 304 cycles apart with the AR channel held across I
     - bursts of H addressed from J's pyramid, outside every applied pyramid

The bench now takes up to four ``+hold_ar`` windows and checks every burst
address against the pyramids that FRAME_STARTs have applied. On main at
06921d6 ``make test`` (``--only lock,design,bench,coverage,mutants``, four
threads) passes: 20.9 s of simulation (``bench_m5``), 100% of lines, 495 of
496 branches, 29 of 30 mutants and 17 of 20 in control logic. The control
survivors are 92 (``taken[127]`` of the outstanding table stuck at 1), 94
(``u_lane3.span_valid`` stuck at 0 in the context-valid register's logic)
and 108 (lane 0's frame-start clear of ``tag_match`` inverted for slot 5).
108 was caught before the lane choice moved spans off lane 0. A last frame of
scale_translate now opens eight windows in lane 0 and eight in lane 3 and
reads each again, and the bench's ``+once`` check fails a burst that reads a
row already read in its window: with the mutant's run repeated on those
cases it fails on rows 400 and 401 read again, and without the mutant it
passes (48 rows, none twice). It reaches slots 0 to 9 of lane 0 only, so the
same fault in a higher slot or another lane would still pass.

Weaknesses of these cases and of the mends, found by the runs or by
reasoning:

- The address check catches a stale request only when its address falls
  outside every applied pyramid, which is why frame J's pyramid is small. A
  request of one frame addressed inside another frame's pyramid would pass.
- reset_fabric's 700 cycles after the hold, and the 1,000 cycles that the
  interface specification gives after a hold or a fabric reset, are bounds of
  this project. The straddled line after a fabric reset (rather than a hold)
  fails on 534a282 only with fixed fabric latencies of 200 ns or more, which
  no run uses.
- The withdrawal's bounds (a request taken or dropped within 196 cycles of
  its lookup, and a frame's last lookups within 64 cycles of the FRAME_START
  that ends it) are reasoned, and no assertion checks them. The Murphi
  message model has no withdrawal. Beyond the envelope a withdrawal comes
  about every 98 cycles (overload: 65,850 late pixels against 65,911).
- keystone and rotate_birdseye with every burst at 280 ns (``+latency_ns=280
  +latest=1``) give 155 and 144 late-pixel failures, on 534a282 and after the
  mends alike. No run uses that setting for them.
- The lane choice was simulated with four seeds of the report's translated
  input at each lane count, whose estimate peaks at 28 to 30 of 32 slots at
  six lanes. A stream whose tile columns all fold to one lane leaves that lane
  every other span.
- The crossing proofs cover one main reset more only where the second-reset
  run lets its pin fall. A fabric reset inside the round of another reset, a
  main reset while the fabric side is still in reset or holds its alarm, and
  a main reset that falls again before its synchronizer has settled are not
  proved, and ``make signoff`` runs the one-reset proof only. The harness
  repeats ``dve``'s wiring of the crossing by hand.
- No bench run reaches the reset bridge's RESTART state, which only a main
  reset in the few cycles of RELEASE enters. ``make test`` at 4272b95 (two
  threads) leaves its three lines and their branches uncovered: 1,688 of
  1,691 lines and 497 of 501 branches, 29 of 30 mutants and 18 of 20 in
  control logic.
- Sign-off's crossing entry names ``u_reset_bridge.state[0]`` as the
  request that crosses. With RESTART added, generic synthesis still gives
  the request as that one state bit, but no top netlist of this RTL has been
  through sign-off's crossings check.
- A FRAME_START that applies a commit still holds the span behind it for one
  cycle.
- The lane's mutant check on ``lane_s29`` caught 25 of 30 (bar 26), with
  survivors 5, 16, 21, 23 and 27. The last frame of reset_fabric now catches
  27, as given under Request queue full under a held AR channel.

Other weaknesses that remain:

- The forward between lookups of one level is exercised only with each tile
  column of the second lookup in the window of the same column of the first.
  A lookup whose first column is the previous lookup's second column, or the
  other way round, occurs in no run.
- A hit dropped without cause only reads its window again. Outside frames A
  to D of ``framestart``, where the bench rejects a burst that repeats an
  open one, no run checks for it, and mutant 106 fails on the rows that it
  leaves out, not on the drop.
- The note of ``overload`` says that every pixel blends levels 2 and 3. In the
  model its derivatives are about 4.24 texels a pixel, so lambda is 2.0 with
  f = 0 and its pixels read level 2 alone.

Request queue full under a held AR channel
==========================================

The lane's mutant check on ``lane_s29`` left mutant 27 alive. It holds bit 3
of ``free + release_entry`` in ``dve_lane_requests`` at 1, so the free count
never falls below seven and the tags find room when the queue holds eight
lookups. The ninth is written over the head entry, whose unsent requests are
lost. Their rows stay pending with no fill to come until the next
``fill_cancel``, and every later pixel that reads them is late. Of the twelve
runs only ``overload`` filled a queue, where every pixel may be late and the
backlog ends in a withdrawal that clears the pending rows.

``reset_fabric`` now ends with an identity frame that fills the queues of
lanes 0 and 3 under a second hold of ``m_axi_arready`` (commit ecca703). Line
600 goes as 24 single BEATs, one every 3 cycles, on tile columns that fold to
the two lanes in turn, while ``+hold_ar`` holds the AR channel for the lines
of edges 4245 to 4344. Each BEAT opens two windows. A probe build (not
committed) showed each queue at eight lookups, and free at 0, before the hold
ends, and no withdrawal after it, so every row that a queued lookup set
pending is requested and filled. From cycle 5345, the interface
specification's 1,000 cycles after ``m_axi_arready`` is high again, the same
BEATs are sent with 9 idle cycles after each, and every pixel is checked
strictly. The run grows from 3,825 to 5,587 command cycles.

The mutant's run was repeated with the command of
``build/signoff/dve_lane-lane_s29/mutants/runs/27.log.cmd``, from this
checkout and with the plusargs of the new run (``+test=reset_fabric
+hold_ar=2724:2823,4245:4344``):

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - reset_fabric
   * - without a mutant
     - ``BENCH PASS``, 9,723 pixels correct and 957 late, all of them in the case's late windows
   * - mutant 27
     - ``BENCH FAIL 5 failures``, the re-read pixels of beats 3549 to 3551 late, the first
       ``BENCH FAIL beat 3549 (line 5476) pixel 2 late, expected 96008200ed007300``

``signoff run signoff/dve_lane.toml --only design,bench,coverage,mutants -j 3``
on commit ecca703, with the lane's pending mutants row removed, passes all
four checks. The bench passes 15 items in 19.1 s of simulation, coverage
reaches 100% of lines and 256 of 259 branches, and 26 of 30 mutants (bar 26)
and 20 of 20 in control logic are caught. Mutant 27 is caught by
``test=reset_fabric,hold_ar=2724_2823,4245_4344``. The four survivors are 5,
16, 21 and 23, as argued under Lane mutants in the tags' forward, where the
test enable of ``u_tags.g_slot[31].u_key_gate`` has the number 4. At the top,
``signoff run signoff/dve.toml --only design,bench,coverage,mutants -j 3`` on
the same sources passes the same four checks: 16 bench items in 18.0 s of
simulation, 100% of lines and 495 of 496 branches, and 29 of 30 mutants and
18 of 20 in control logic, with survivors 0, 92 and 94 as before.

The check rests on the 1,000-cycle bound after a hold, with the frame's load
taken as inside the fill bandwidth envelope: line 600 reads 5,504 bytes,
0.58 of what the fill bus carries in 297 cycles, but about 85 bytes a cycle
while its 24 BEATs arrive. The envelope is stated per line, with no
window over which a burst of lookups is averaged. The case catches the
mutant only while the backlog clears before a withdrawal. A hold of 86 to
110 cycles did so in the probe build, and from 120 cycles a withdrawal
cleared the lost rows and the mutant passed.

A rotation walking up the source rows below the full rate
=========================================================

``rotate_birdseye`` gained a fifth frame (commit 5d79c71): a trilinear
rotation of about 122 degrees at a scale of 1.58 on context 2, line 4472, 80
BEATs from x = 3300, each followed by 30 to 35 idle cycles (seed 31). Each
BEAT is a span of its own, every lookup of both levels opens a window, and
about five spans in turn share an output tile column. The run grows from
2,457 to 5,539 command cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - rotate_birdseye
   * - c1547ef, LANES 6 and LANES 8 (the parameter's default changed in a
       scratch copy)
     - ``BENCH FAIL beat 1235 (line 4533) pixel 2 late``: pixel 2 of the 51st
       BEAT (x = 3450), the case the fill estimate also finds (32 slots in a
       lane, one pixel without a slot)
   * - 5d79c71 (home lane with the run count), LANES 6 and 8
     - ``BENCH PASS``; the twelve runs pass at both lane counts

``make test`` on 5d79c71 (``--only lock,design,bench,coverage,mutants``, six
threads) passes: 16 bench items in 18.1 s of simulation, 1,698 of 1,701
lines, 503 of 507 branches (the reset bridge's RESTART state and one
``lpx_late`` branch uncovered), 29 of 30 mutants and 18 of 20 in control
logic, with survivors 0, 92 and 94 as before.

Weaknesses of the case and of the mend:

- The case fails on c1547ef only through the lane choice. A window still
  holds the eight rows from the first row of the lookup that opened it, so
  the walk opens a window at every lookup after the mend too; it passes
  because the run's spans now spread over the lanes (at most 19 slots in a
  lane in the estimate). Such a walk on spans whose tile columns differ but
  fold to one lane still goes to that lane and the next lane above it in
  turn, as under the choice before the mend.
- The estimate of the same stream with 14 to 18 idle cycles (1.32 of the
  fill bus, beyond the envelope) peaks at 28 slots at six lanes and 32 at
  eight, with no pixel without a slot; no bench run sends it.
- Only one seed of the idle cycles is in the bench. The estimate was run on
  eight seeds at six and eight lanes (at most 21 and 22 slots).

The same walk in four-beat spans
================================

``rotate_birdseye`` gained a sixth and a seventh frame (commit 00f4420): the
fifth frame's walk in 20 runs of four BEATs on consecutive cycles, each run
followed by 124 to 140 idle cycles (seed 124), first on context 2 and then on
contexts 1 and 3 in turn, each with its own pyramid. Each run is a span of
four beats. The run grows to 14,409 command cycles and 1,505 BEATs.

.. list-table::
   :header-rows: 1

   * - RTL
     - sixth frame (198 pixels)
     - seventh frame (396 pixels)
   * - 1549895, LANES 6
     - 20 late, first ``BENCH FAIL beat 1302 (line 7134) pixel 2 late``
       (x = 3411)
     - 60 late, first beat 1354 (context 1, x = 3315), pixel 2
   * - 1549895, LANES 8 (the parameter's default changed in a scratch copy)
     - 14 late, first beat 1282 (x = 3351), pixel 2
     - 48 late, first beat 1358 (context 3, x = 3315), pixel 2
   * - 00f4420 (a walk up opens a window that ends at its row r1), LANES 6
       and 8
     - none late
     - none late

The counts come from a scratch copy of the testbench whose failure limit
was raised, so that the run went on past ten failures; the bench itself
stops at the tenth. The twelve runs pass at LANES 6 and 8 on 00f4420, and
``make test`` on that commit (six threads) passes: 16 bench items in 26.4 s
of simulation, 1,705 of 1,708 lines, 510 of 514 branches (the reset
bridge's RESTART state and one ``lpx_late`` branch uncovered), 29 of 30
mutants and 18 of 20 in control logic, with survivors 0, 92 and 94 as
before. ``make check-x`` passes.

A choice in line setup that passed over every free lane that had taken a
span within the reuse delay while another free lane had not was tried
first (a working copy, not committed). It cured both frames at LANES 6 and
8, but scale_translate's reread frame read rows again (``reads the row at
... again in the +once window``) and rotate_birdseye's 30-degree frame
left 2 pixels late at LANES 6 and 37 at LANES 8, because spans left the
lanes that held their windows.

Weaknesses of the case and of the mend:

- A walk is judged from the last lookup of the lane at the same level
  place, whatever its span or context. The first lookup of a span after
  one elsewhere opens its window downward, and a walk that climbs eight
  rows or more a pixel still opens a window at every lookup. No bench run
  climbs that fast.
- Only one seed of the idle cycles is in the bench, and the runs keep
  to one transform.
