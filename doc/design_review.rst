Design review
=============

The architecture plan was reviewed before design work started, against the
requirements and the plan alone. Each finding is a fault shown by a concrete
failing case. The table gives its severity, the fix taken into the plan (or the
reason a proposed fix was not taken) and what covers it. Testbench runs are
named as in the specification's list of runs, and ``fill_messages`` and
``tag_pipeline`` are the protocol models described below. A serious finding
breaks a target or the pixel stream in normal operation, and a minor one needs
a corner case or a later size. DR-15 to DR-18 come from a second reading of the
fixed plan, DR-19 to DR-23 from the protocol models, and DR-24 from the
trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - 8K identity with twelve-pixel spans. A lane references about 12 spans
       within one lead FIFO delay, and tags aligned to whole tiles need two
       tile rows per column on every line where y mod 8 = 7, which is 40 to
       58 slots against 32. A 0.75 downscale needs about 40 on every line.
       The identity transform gives late pixels.
     - A tag holds a window of 16x8 texels of one tile column whose top row
       may be any row, with a valid and a pending bit per row, so the two rows
       of a footprint always share a slot. The tags stay 32 windows of 16x8
       texels as the requirements plan them. Tags of 64 half tiles or 128
       sectors were not taken because they change that unit.
     - Peak slots per lane reported for every run, ``workload`` and
       ``scale_translate`` with no late pixel, ``overload``
   * - DR-2
     - serious
     - The fill bus carries 256 bits at 891 MHz, which is 28.5 GB/s and not
       32. With fills of 16x2 sectors an odd line needs two sectors per tile
       column (16 bytes a pixel), 133 to 150% of the bus. Twenty cycles of
       queueing cannot absorb that, so most of each odd line is late.
     - A bank word holds four texels of one row, and a fill fetches only the
       missing rows (one or two rows of one tile, 64 or 128 bytes). Identity
       and translate need 8 bytes a pixel on every line (19 GB/s at
       2.376 Gpix/s). The envelope is stated from the worst line at
       28.5 GB/s. A second fill bus was not taken, because identity fits one
       bus and the AXI4 port would still limit at 32 GB/s.
     - ``workload`` at one beat a cycle on identity with no late pixel, fill
       bytes per line reported for every run
   * - DR-3
     - serious
     - A main reset alone with three beats in the return FIFO and two requests
       in the request FIFO resets only the main-side pointers. The fabric side
       issues stale requests and the main side reads stale beats. Once an ID
       is reused, a stale beat fills a new row and a later pixel is wrong with
       ``px_late`` clear. A fabric reset alone fails the same way.
     - Both crossing FIFOs and the outstanding table are reset as one unit
       through a request and acknowledge pair of synchronizers. No request is
       issued and no ID reused until every burst is back and both FIFOs are
       empty.
     - ``reset_main`` and ``reset_fabric`` with entries in both FIFOs and an
       access in the first cycle after, ``fill_messages``
   * - DR-4
     - serious
     - A frame start less than one lead FIFO delay after the last beat of the
       previous frame, which always happens for a 4K context while the others
       keep streaming. Tags were cleared only once the FIFO drained, so
       lookups of the new frame hit old windows and show the previous picture.
     - Each context has a frame bit that flips at its frame start and is part
       of every tag. Old windows age out under the reuse rule without a drain.
     - ``framestart`` with fills outstanding and a changed picture,
       ``fill_messages``
   * - DR-5
     - serious
     - After a main reset the contexts are zero (w = 0, base address 0).
       Rotation past 90 degrees gives w < 0, a squeeze maps pixels outside the
       source, and strong minification asks for a level beyond the last. None
       of these had a defined outcome that a test could check, and all of them
       spent fill bandwidth.
     - A context has a valid bit. A no-source pixel (invalid context, w below
       the stated minimum, or a footprint wholly outside level 0) makes no
       request and leaves on time as transparent black with ``px_late``
       clear. Levels L and L+1 clamp to the last level.
     - ``nosource`` with each case and a reset in mid-frame
   * - DR-6
     - serious
     - A lane floorplan with five columns of two macros, 84 um tall. The macro
       obstruction covers M1 to M4, so about 400 to 440 west-east nets must
       pass through about 390 tracks above and below the columns, before
       rails and local cells.
     - The ten macros stand in one row of five facing pairs along the north
       edge of the lane, with the logic below. A row across the middle, the
       first fix, left the two halves joined only through the channels, since
       the global router takes no track over a macro up to M5. The
       specification derives the track count of every cut below the row.
     - Lane global route without overflow, floorplan check script
   * - DR-7
     - serious
     - A sustained run at one beat a cycle with span lengths 4, 4, 4, 4, 4, 3
       repeating settles at a 14-cycle wait for a lane, and random spans of
       one to four beats reach 15, against 8 budgeted. The whole margin had
       gone to the lead FIFO, so pixels missed cycle 384 by up to 10 cycles.
     - The wait for a lane is budgeted at 18 cycles, and margin is kept
       outside the lead FIFO delay.
     - ``workload`` with that span pattern, ``contexts4k``, a latency of
       exactly 384 cycles in every run
   * - DR-8
     - minor
     - At 2.376 Gpix/s an 8K line has one idle cycle in every nine, so a
       four-beat span often contains one. The beats after it would leave a
       cycle early under the span's single time stamp.
     - A span closes at an idle cycle, so its beats are consecutive.
     - ``rate2376``
   * - DR-9
     - minor
     - An 8-entry reorder window with a ready signal on the fill bus. When the
       window reports full, 4 to 6 beats (8 to 12 words) are still in flight,
       so a third back-to-back burst to one lane overflows it.
     - The fill bus is flow-controlled by credits, and the window holds one
       burst plus the credit loop.
     - ``overload`` with back-to-back bursts to one lane and an assertion
       that the window never overflows
   * - DR-10
     - minor
     - The lead FIFO delay line is in SRAM. For about 150 reads after a main
       reset or scan shift it returns entries written before, and stale pixels
       leave with ``px_valid`` set and no command behind them.
     - The entry valid bits are flip-flops that reset clears.
     - ``reset_main`` in mid-traffic, with no ``px_valid`` allowed without a
       command
   * - DR-11
     - minor
     - With ``LANES`` = 8 the stack is about 884 x 210 um, 4.2 to 1 against
       about 3 to 1.
     - The block outline, spines and pins are derived from ``LANES``, with the
       width at a third of the height.
     - Floorplan check script at the chosen ``LANES``
   * - DR-12
     - minor
     - ``m_axi_arvalid`` driven by a synchronously reset flip-flop stays high
       for 2 to 3 ``aclk`` edges after ``aresetn`` falls. AXI4 requires it
       low during reset.
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low while ``aresetn`` is
       low, whatever the state of the synchronizer.
     - ``reset_fabric`` with a request pending, testbench assertion on both
       signals during reset
   * - DR-13
     - minor
     - The reset synchronizer holds the main domain for two cycles after
       ``rst_n`` rises, and the command port has no ready. A beat in the first
       cycle after reset is dropped.
     - The command port is delayed by the depth of the synchronizer.
     - ``reset_main`` with a beat in the first cycle after ``rst_n`` rises
   * - DR-14
     - minor
     - At 0.12 um2 a cell the lane outline holds only about 4,000 scan
       flip-flops, but the listed units need about 8,000. The flip-flops of
       the top alone come to about 9,000 of its 15,000 cells.
     - Outlines and spine widths are derived from flip-flop counts and redone
       after trial synthesis.
     - Trial synthesis cell and flip-flop counts per unit
   * - DR-15
     - serious
     - Unscaled 8K on lines whose footprint rows are 7 and 8 of a tile. Such a
       line needs 960 bursts of 64 bytes in about 2,880 cycles. With 64
       bursts outstanding at a 250-cycle round trip, at most about 737 of them
       complete in that time.
     - AXI4 IDs are 7 bits wide, and 128 bursts may be outstanding.
     - ``workload`` and ``rate2376`` with no late pixel on those lines
   * - DR-16
     - serious
     - Four 4K outputs interleaved beat by beat make every span one beat long,
       and a lane then needs about 37 slots.
     - The command stream must carry runs of four beats of one context, which
       brings the need down to about 26 slots a lane.
     - ``contexts4k``
   * - DR-17
     - serious
     - The frame bit is a single bit, so lookups in frame n match windows left
       from frame n-2 and show the picture of two frames earlier.
     - At a frame start every tag of that context with the new frame bit is
       made unmatchable. Its pending bits and age are kept, so its fills still
       land and the slot ages out as usual.
     - ``framestart``, ``fill_messages``
   * - DR-18
     - serious
     - A main reset alone withdrew an AXI4 request that was waiting for
       ``m_axi_arready`` and cleared the record of outstanding bursts. That
       breaks the AXI4 handshake and lets an ID be reused while its burst is
       outstanding.
     - The AR output register and a count of outstanding bursts sit in the
       fabric domain and are reset only by ``aresetn``. The drain after a main
       reset completes when the held request has been accepted and the count
       is zero.
     - ``reset_main`` with a request waiting at the port, ``fill_messages``
   * - DR-19
     - serious
     - Two lookups one cycle apart in a lane. The compare stage reads the tags,
       and the allocation, pending bits and reference time are written a cycle
       later with no bypass. The second lookup takes the slot that the first
       has just allocated, or reuses a slot that the first has just hit, while
       the first pixel waits in the lead FIFO. That pixel reads texels of
       another window with ``px_late`` clear. The request room check also
       admits one request more than the queue holds.
     - The allocation stage forwards the slot, window and allocation of the
       previous lookup to the next one. That slot is not eligible, a miss on
       the same window becomes a hit on it, and its request counts against the
       room. Fills and ageing are not forwarded, because a view of them one
       cycle old can only make a pixel late.
     - ``overload`` with consecutive misses and few eligible slots, the last
       BEAT of ``keystone`` (a lookup at the level of the lookup before it,
       which has just allocated its windows), the last BEAT of
       ``rotate_birdseye`` (a row just asked for in another window), and
       ``tag_pipeline``
   * - DR-20
     - serious
     - A fabric reset while a row request waits in a lane queue or on its way
       to the top. The top cancels its entries and pulses ``fill_cancel``, but
       the request survives, is issued after the reset and fills a slot whose
       pending bit the cancel cleared. If the slot has been reallocated in the
       meantime, the beat lands in a row of another window.
     - At ``fill_cancel`` a lane empties its request queue. The top drops every
       request from that lane until the first one that the lane sent after
       ``fill_cancel`` reached it, which is a fixed number of cycles set by the
       fill and request paths.
     - ``reset_fabric`` with row requests queued in the lanes, ``fill_messages``
   * - DR-21
     - serious
     - A fabric reset while a beat waits in a lane's reorder window, for a slot
       whose last reference is older than the reuse delay. ``fill_cancel``
       clears the row's pending bit, a lookup reallocates the slot, and the
       window then writes the old beat into the new window.
     - ``fill_cancel`` also discards the beats in the reorder window and
       returns their credits.
     - ``reset_fabric`` with beats in the reorder windows, ``fill_messages``
   * - DR-22
     - serious
     - A frame start applies a new base address while a row request of the
       previous frame still waits. The arbiter takes the address from the
       active descriptor of the context, so the fill brings the new picture
       into a slot that pixels of the previous frame still read, with
       ``px_late`` clear.
     - The top keeps the applied descriptor of each context for both frame
       bits and computes a request's address from the copy that the request's
       frame bit selects.
     - ``framestart`` with a new base committed every frame and requests
       waiting at the frame start, ``fill_messages``
   * - DR-23
     - minor
     - An entry of frame n stays open (queued, or issued with no beat back)
       until frame n+2 starts, for example while ``m_axi_arready`` is held
       low. A request of another lane in frame n+2 has the same key, joins the
       entry and receives texels of frame n.
     - At a frame start the arbiter closes every open entry of that context
       with the new frame bit. A closed entry takes no further request, and its
       beats still go to the lanes that asked for them.
     - ``framestart``, whose frames E to G hold ``m_axi_arready`` low across
       two frame starts while G asks for E's rows from another lane, and
       ``fill_messages``
   * - DR-24
     - minor
     - The trial table compared every request with all 128 open entries, 128
       comparators of 30 bits that made the fill path 38,700 cells and its
       slowest logic.
     - Requests merge only within a window of the 16 bursts allocated last
       that are still open. Adjacent spans request a tile column within a few
       cycles, so the workload, 4K and fabric runs issue the same bursts as
       before. A request further away reads its rows again, which costs
       bandwidth but never a wrong texel.
     - Bursts per run in the specification's fill bandwidth section
       (``keystone`` 351 to 359, ``rotate_birdseye`` 276 to 292), and
       ``fill_messages`` with a window of one burst

Protocol models
---------------

The fill and tag protocol is model-checked with rumur at the smallest size at
which requests collide. ``make model`` compiles each verifier with
``cc -O2 -mcx16 -pthread``, runs it on two threads with a limit of 300 seconds,
and fails on an error, a deadlock, a violated invariant or liveness property, a
cover that was never reached, a missing ``rumur`` or a time-out. Each model
was seen to fail on copies with one of the rules of DR-17 to DR-23 taken out,
and ``tag_pipeline`` also on a reuse delay shorter than the lead FIFO delay
allows. The runs below are on two threads of a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Model
     - Scope
     - States
     - Rules fired
     - Time
   * - ``fill_messages``
     - Two lanes of two slots, row requests merged in the fill arbiter within
       a merge window of one burst, two AXI4 IDs with out-of-order and
       interleaved return and error responses, the fill bus with credits,
       frame starts, a main reset alone and a fabric reset alone
     - 2,395,106
     - 17,607,268
     - about 210 s
   * - ``tag_pipeline``
     - One lane cycle by cycle with three slots, four windows, two requests in
       flight, the compare and allocation stages with the forward of DR-19, the
       reuse rule, fill beats one a cycle and the read at the end of the lead
       FIFO delay
     - 430,968
     - 8,769,696
     - about 100 s

``fill_messages`` treats an unexpected message as an error (read data for an
ID with no burst, a beat for a row that is not pending or outside its window,
a cancel marker with no cancel outstanding). It checks the following:

- A fill lands only in the slot and row that asked for it, and never brings
  another frame's picture into a slot that can still match or that a pixel
  still reads.
- No tag can match a window of the frame before last.
- Beats of a burst return in order and ``m_axi_rlast`` comes on the last one.
- ``m_axi_arvalid`` is never withdrawn, and no ID is reused while its burst is
  outstanding.
- Every pending row has a request, entry or beat on its way, and once resets
  stop, every fill drains from every reachable state.

``tag_pipeline`` checks that a pixel whose rows are valid at its read reads
texels of its own window, that no slot is reallocated while a pixel in the lead
FIFO refers to it, that a fill lands only in a pending row of its own window,
that the request queue never overflows, and that fills drain.

Both models are cut down to run within the limit, and they leave out the
following:

- ``fill_messages`` checks frame starts and resets in separate scenarios. In
  the reset scenario a frame start only makes the context valid again.
- Windows across two tiles appear only in lane 1 of the reset scenario.
- The crossing FIFOs are left out, because a reset empties them and otherwise
  they only delay requests and beats.
- ``fill_messages`` has one context, tiles and windows of two rows, one beat a
  row, one credit a lane and a lane queue of two requests. Each reset is a
  single step, and the reuse delay is an event that ages a slot.
- ``fill_messages`` has a merge window of one burst, so a request never
  joins an older burst while a newer one is open, and dropping an entry of
  the same key is the same step as pushing out the oldest. A merge and its
  table write are one step, so the merge decided in the cycle before its
  burst leaves the window, which reaches the table through the late join, is
  not checked.
- ``fill_messages`` has no lookup of a frame after the notice of the next
  frame. Such a lookup carries the old frame bit and meets the same rules as
  before the notice.
- ``tag_pipeline`` has one frame, no ``fill_cancel`` and no reorder window,
  and it takes one lookup a cycle for either level of a pixel. Its lead FIFO
  and reuse delays are 4 and 5 cycles in place of 297 and 304.

The models rest on these decisions, which the specification states:

- Two frame starts of one context are at least the reuse delay (304 cycles)
  apart. With closer frame starts a request of frame n can still wait when
  frame n+2 starts and take that frame's descriptor while a pixel of frame n
  waits for it.
- A lane applies the frame start notice to its tags when the notice arrives.
  Lookups of the old frame still in the stepper carry the old bit and are not
  affected, and the first lookup of the new frame comes at least 16 cycles
  later, when the notice has been written.
- The age of a slot's last reference is a saturating count, so a slot that has
  not been referenced for a long time never looks recent again.
- An error response is written as zeros and makes its row valid like any other
  beat.
