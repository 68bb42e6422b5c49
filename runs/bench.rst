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
