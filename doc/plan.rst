=================================
Guernsey-DVE design specification
=================================

Guernsey-DVE is the perspective digital video effects engine of one
mix/effects bank of a live-production switcher, built in ASAP7 at 891 MHz. It
serves four 4K/60p outputs or one 8K/60p output, a raster of 2.376 Gpix/s.
Each output pixel is mapped back into the source through a 3x3 homogeneous
matrix with a per-pixel reciprocal, its level of detail comes from
screen-space derivatives, and it is filtered trilinearly from a prefiltered
pyramid in a tiled frame store. Every pixel leaves exactly 384 main cycles
after its raster command, whatever the frame store does. The ports, command
words, registers and pixel arithmetic are given in the Guernsey-DVE interface
specification.

The block ``dve`` holds a top level and ``LANES`` identical lanes
``dve_lane``, hardened once and placed as the macros ``u_lane0`` to
``u_lane{LANES-1}``. A lane yields a pixel every two cycles, so six lanes give
three pixels a cycle (2.67 Gpix/s), which is one raster command a cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Hardened
     - Instances
   * - lane
     - ``dve_lane``
     - yes, one layout
     - ``LANES``
   * - block
     - ``dve``
     - top level, with the lanes as macros
     - 1

``LANES`` is a parameter of ``dve`` from 6 to 8, default 6. The first
synthesis set it to 6 (section Cell counts and LANES), and it is not
overridden at instantiation. The output stays at three pixels a cycle whatever ``LANES``
is, and more lanes only shorten the wait for a free lane. The block outline,
spines and pins are derived from ``LANES``.

Data flow
=========

Top
---

Command input. Each raster command word is registered at the west edge and
then delayed two cycles, the depth of the ``dve_sync`` reset synchronizer, so
that a command in the first cycle after ``rst_n`` rises meets a domain that
is already out of reset (DR-13).

Decode. The decoder holds the four contexts, each with an active and a shadow
copy of the register map, a pending-commit bit, a valid bit, a frame bit, a
blanking bit and the current line. It also keeps, for each context, the
pyramid bases and level-0 width of the frame that the last FRAME_START
ended, because row requests of that frame can reach the top after the new
configuration has been applied (DR-22). The decoder applies the packet rules, sets the status flags and
sends a frame start notice to all lanes on the span bus. Its queue of 24
words presents the head through a one-hot read select, since line setup's
pop decision reads the head in the same cycle.

Line setup. Consecutive BEATs of one context whose x rises by 3 form a span of
up to four beats (twelve pixels). A span closes at four beats, at an idle
cycle, at any other word, at a change of context and at a non-contiguous x, so
its beats are consecutive and one time stamp gives each beat's release (DR-8).
The terms ``m01*y + m02``, ``m11*y + m12`` and ``m21*y + m22`` are formed at
each LINE_START, and a span adds the ``m00*x0`` terms to give its start
vector. Each row has one multiplier, a carry-save tree of the 13 partial
products of the 13-bit factor with the 32-bit matrix term and the addend,
shared by line starts (factor y, addend ``m02``, ``m12`` or ``m22``) and spans
(factor x0, addend the line base). A span that leaves right behind a
LINE_START of its context takes that line start's carry-save pair from the
adder stage in place of its addend, so each tree has 17 inputs in six
compressor levels and the pair enters at the second. The factor, the matrix
term and the addend of each row are selected by the kind and context of the
word at the head of the queue and registered as the word leaves the queue, so
the tree starts from registers. The 48-bit sum is resolved in the next stage
by a carry-select adder of two 24-bit halves. The span terms cannot be spread
over several cycles, because spans of one beat can follow each other every
cycle.

The operands are read one cycle before the context words ahead of them act,
so line setup holds the queue and forwards the line base as follows.

=============================================  ==============================================================
Case                                           Action
=============================================  ==============================================================
FRAME_START that applies a commit, in the      no word leaves the queue in that cycle
tree stage
LINE_START of the span's context in the tree   the span leaves, and in the next cycle its tree takes the line
stage                                          start's carry-save pair in place of its addend
LINE_START of the span's context in the adder  the span takes the adder's sum as its addend, because the new
stage                                          line base is stored at the end of that stage
span of a context whose matrix changed since   the span stays in the queue for one cycle, in which the line base
its last LINE_START                            of its context is computed again from the new matrix, and then
                                               leaves as behind a LINE_START in the tree stage
=============================================  ==============================================================

Every hold is a register, so the queue's pop depends only on registers of
line setup and on the queue head. No hold follows a LINE_START, so the queue
gives up one word a cycle whatever the mix of words. A span that follows a
FRAME_START which applies a commit, with no LINE_START of its context between
them, waits one more cycle. These waits count in the wait for a lane (W) and shorten the
span's release delay by the same number of cycles.

Line setup tracks the remaining busy time of each lane (0 when idle). A span
leaves when a lane is free and goes to its home lane when that lane is free,
or else to the next free lane above it, wrapping round to lane 0. The home
lane is (c + k) mod ``LANES``, where c = x0[7:4] ^ x0[11:8] ^ x0[12] folds
the tile column of its first pixel to four bits and k counts the spans of
the same context and tile column right before it, modulo ``LANES`` (0 for
the first span of a column). The lane that took the previous span is passed
over while another lane is free. Line setup sets the span's release delay
``span_delay`` so that beat j leaves ``px_*`` 384 cycles after its BEAT was
captured. The k-th span of a tile column thus finds the windows of the k-th
span of that column on the line above in its lane. A run of spans in one
tile column, as when one-beat spans walk along a line below the full rate,
takes the lanes in turn, so that no two lanes take all its spans. Line
setup does not look at the time since a lane's last span. One lane may
therefore take several spans within the reuse delay while others idle, and
the tags keep the windows of such spans within its slots (section Tag
working set). The fold keeps strides of a few
tiles from mapping to one lane, and passing over the lane taken last leaves
at most every other span to one lane when they do. For the first two spans
of a column the home lane is the lane that the choice without k gave, so
streams with at most two spans a column, every full-rate raster among them,
take the same lanes.

Span bus. One set of span fields is shared by all lanes, with a
``span_valid`` for each lane. It is registered along the west spine with a
stage for each pair of lanes and equalized so that each lane captures a span
two cycles after dispatch. A frame start notice (``span_flip``) takes one
dispatch cycle and goes to all lanes at once.

Fill arbiter. Each lane's row requests enter a miss buffer of eight places,
seven in a FIFO and one head register, and four of them are kept for requests
in flight. A request that finds the buffer empty goes straight to the head
register. The arbiter takes one request a cycle from the head registers,
round robin over the lanes. The round-robin pointer is held as a mask of the lanes after
the last grant, so the pick is a priority choice over the six registered
head-valid bits, first among the masked lanes and then among all of them. The
granted head is selected by the one-hot grant.

Each burst holds one of 128 IDs, which is its AXI4 ID, from its allocation to
its last beat. For each ID the outstanding table keeps only what the return
needs: a destination bit and a slot for each lane, the first row, a count of
returned beats and a deliver bit. Requests are merged in a merge window that holds the 16 bursts
allocated last that are still open, keyed by context, frame bit, level, tile
column, first row and row count. A request whose key matches an entry of the
window adds its lane and slot to that burst, unless the lane is already in it.
Otherwise it takes a free ID, replaces the oldest entry of the window, and
queues an address formed from the pyramid of the request's frame. A request
whose frame bit differs from the context's current bit takes the bases and
width of the ended frame (DR-22).

The window holds at most one entry for a key, so a request that allocates
because its lane is already in the matching burst takes that entry's place. An
entry leaves the window when it is replaced, when a beat of its burst reaches
the head of the return FIFO or the place behind it, and at a frame start. A
burst that has left the window takes no further lane, and a later request for
its rows is read by a burst of its own.

At a FRAME_START of a context the arbiter closes every open entry of that
context whose frame bit equals the new bit, which removes it from the merge
window. A closed burst takes no further request, and its beats still go to the
lanes that asked for them (DR-23). Two frame starts of one context must be at
least 304 cycles apart, a rule of the command stream given in the interface
specification.

Free IDs are kept in eight groups of 16. Each group holds its lowest free ID in
a register, so an allocation only chooses a group, and the group finds its next
free ID in the following cycle. The arbiter takes a request only while at most
124 IDs are counted busy and the request FIFO holds at most 10 entries, which
leaves room for the requests already in the pipeline.

For each lane the arbiter counts the cycles since the lane was last clear,
that is since a cycle in which its miss buffer and head register were empty,
no request of it arrived, and ``miss_ready`` to it had been high two cycles
before, so that its request queue was empty too. When a count reaches 96, the
arbiter withdraws every waiting request in the next cycle. It sends
``fill_cancel`` to all lanes, drops the buffered requests and those of the
cancel window as after a fabric reset, and closes every entry of the merge
window. Each outstanding burst keeps its ID until its last beat, but its
deliver bit, which the withdrawal clears, sends its beats to no lane.
Requests past the m stage are still issued. Such a backlog arises only while
the AR channel is held, after a fabric reset or beyond the envelope. Its
requests can no longer make their pixels, and they reach the table too far
apart to merge, so a straddled 8K line would need about 0.9 bursts a cycle
and never drain it. A request is taken or dropped within 196 cycles of its
lookup, because the request that a lane keeps at one withdrawal is dropped at
the next. The last lookups of a frame are made within 64 cycles of the
FRAME_START that ends it, so every request is addressed before the next
FRAME_START of its context but one (DR-22).

=========  ==========================================================
Stage      Work
=========  ==========================================================
head       miss buffer head registers, round-robin grant
m          request register, merge window compare, free ID, pyramid base
d          decision register, table write, tile row times stride
p          base plus tile column plus product
q          address register, push into the request FIFO
=========  ==========================================================

AXI4 crossing. A request FIFO of 16 entries carries addresses to the fabric
domain and a return FIFO of 8 entries carries beats back. Both are
asynchronous FIFOs with Gray pointers passed through ``dve_sync``. The fabric side holds the AR output
register and a count of outstanding bursts.

The fabric side takes ``m_axi_arready`` and ``m_axi_rvalid`` into as little logic
as possible ahead of the first register. The address register has a second
place behind it, which is filled only while an address is presented. A
request is taken from the request FIFO whenever the second place is empty,
so the FIFO's read pointer does not depend on ``m_axi_arready``. A taken request
goes straight into the address register when that register is free, and
otherwise waits in the second place. While the fabric side is held for a
reset, no new address is loaded and the waiting request is dropped with the
rest of the queue. The address register is loaded through a clock gate.

``m_axi_rready`` comes from a register that promises room for one more beat in
the return FIFO. Its next value is found from the FIFO count both with and
without a beat in the current cycle, and the handshake selects one. A beat is
written when ``m_axi_rvalid`` and ``m_axi_rready`` are both high, into the entry
marked by a one-hot copy of the write address. The count of outstanding
bursts is updated from registered copies of the address and last-beat
handshakes, and a registered address handshake keeps the fabric side from
reporting itself drained.

Return. Beats are routed by ID in any order and interleaved. The ID and last
flag at the head of the return FIFO are copied into a head register, once as
the 7-bit ID and once decoded to one bit for each of the 128 entries. The table
is read as an AND-OR over the decoded bits, so no path runs from the FIFO's
read pointer or from an ID decoder into the table read. Each entry holds the
row and half of its next beat, set to the burst's first row at the allocation
and advanced by one half row for each beat, which makes beat b of a burst go
to row ``first_row + (b >> 1)``, half ``b & 1``. When every lane has a credit
left, the beat goes from the lookup straight into the fill bus register.
Otherwise it waits in a ready register until each of its lanes has a credit,
and the fill bus waits with it.

The advance of an entry's row and half is written one edge after the lookup
that takes the beat, so the table read does not reach those registers. A beat
of the same ID in that cycle takes its row and half from the write register
instead of the table. The last beat writes nothing, and the ID is free again
once its last beat has been taken. A merge decided in the cycle before its
burst left the merge window is written into the table one edge after the
lookup reads it, so the lookup adds that lane.

Merge. The lanes' outputs are ORed in two register stages along the east
spine (lane pairs, then the pairs) and registered once more at the ``px_*``
pins. Exactly one lane owns any beat, and idle lanes drive zeros.

Lane
----

Span stepper. A captured span occupies the stepper for 6 cycles a beat. It
steps the homogeneous vector by (m00, m10, m20) every second cycle, with its
first pixel aligned to the lead FIFO write phase. The reciprocal of w takes
a 256-entry seed and one Newton-Raphson step and is rounded up by one unit in
its last place, so w = 1 gives exactly 1.0 and an affine transform passes
texels through unchanged. U and V are projected with it.

Lane input registers. Every lane input is captured by a register at the west
edge, and no clock gate takes its enable from an input pin. Such an enable is
checked against the clock at the gate, which leads the flip-flops by the
tree's insertion delay, while the input budget counts from the mean clock
arrival. The fill fields, the start vector and the span fields that the front
reads only in the cycle after the capture are loaded in every cycle. The step
(m00, m10, m20), the release delay, the beat count and the context valid bit
are held until the next span by a multiplexer on each flip-flop, with
``span_valid`` as its select. Every clock gate in the lane takes its enable
from a register of the lane.

Derivatives and level of detail. The four screen-space derivatives come from
the same reciprocal. They give level L, level L+1 and the blend fraction,
clamped to the context's last level, and then the 2x2 footprint of each level
used. A pixel with an invalid context, a w out of range or a footprint wholly
outside level 0 is a no-source pixel. It makes no lookup and leaves on time
as zeros with its late bit clear (DR-5).

Tags. 32 flip-flop tags each name a window of 16 x 8 texels of one tile
column of one level, whose top row may be any row (DR-1). Each level's
footprint is looked up, missing rows are sent to the top as row requests,
and the pixel's slots, rows, texel selects and weights are written to the
lead FIFO. The lookup takes a compare stage and an allocation stage, and the
tag state is written one cycle after the compare. The allocation stage
therefore forwards the allocation, window and requests of the previous lookup
to the next one, which is the lane's one bypass (DR-19). A slot just
allocated is not eligible, a miss on the window just allocated becomes a hit
on it, and the lookup just made counts against the places in the request
queue. Fills and ageing are not forwarded, because a view of them one cycle
old can only make a pixel late.

Lead FIFO. A fixed delay line of 297 cycles in ``dve_lead_ram``, written on
even cycles and read on odd ones. Its entry valid bits are flip-flops that
reset clears. A reset therefore cannot release a stale entry from the macros
(DR-10).

Reorder window and bank arbiter. When a pixel leaves the lead FIFO, the
arbiter grants the reads of level L in one cycle and of level L+1 in the
next, and fills the banks that those reads leave free from an 8-beat reorder
window. The grant and the window update take one cycle.

Texel banks. Four ``dve_texel_bank`` arrays of 256 words of 128 bits. The
read (macro access and pair alignment) takes one cycle, and the alignment
register, placed below the bank pair, lets each bank send on only the two
texels that the footprint needs. One alignment register takes level L in
the cycle after its read and level L+1 in the next, and the filter works on
each level in the cycle in which it is held.

Filter and output queue. The trilinear filter takes six stages, and the last
only delays the result, which is stored 11 cycles after the lead FIFO read.
Each blend ``a (16 - w) + b w`` with a 4-bit weight w is formed as ``a`` plus
the sum over the bits of w of ``(w[i] ? b : a) 2^i``, since 16 - w = ~w + 1,
so the filter has no multipliers. Level L is held while level L+1 is formed,
and the blend between the levels takes the rounding constant 8 as one more
term. The output
queue holds finished beats until their release edge and launches each from
the lane output register. A beat that is not finished at its release leaves
as three late pixels, and its results are dropped when they arrive.

Stages
------

The table follows one span from the capture of its first beat at edge n.
W is the wait for a free lane and D the span's release delay.

========================  ==========================================================================
Edge                      Stage
========================  ==========================================================================
n                         command input register
n+1, n+2                  reset alignment
n+3                       decode
n+4 to n+6                span collection (up to three more beats), products of the start vector
n+7                       start vector sums, lane choice
n+8+W                     dispatch register
n+9+W                     span bus stage at the lane pair
a = n+10+W                lane input register
a+1 to a+24               stepper time of a four-beat span, one pixel every two cycles
a+16+2k                   pixel k leaves the front: reciprocal, projection, derivatives, footprint
a+20+2k                   both lookups decided, row requests made
a+21+2k at most           lead FIFO write, on the next even cycle
write +297                lead FIFO read
read +2                   grant register of level L, texel reads of L and L+1 follow
read +4                   trilinear filter starts, six stages (the last a delay)
read +11                  result stored in the output queue (a+329 for pixel 0)
a+D+j                     lane output register launches beat j
a+D+j+1, a+D+j+2          merge stages
a+D+j+3 = n+j+384         ``px_*`` register launches beat j
========================  ==========================================================================

Latency budget
==============

The latency from ``rc_data`` at the pin to ``px_data`` at the pin is exactly
384 cycles.

=============================================================  ==============
Stage                                                          Cycles
=============================================================  ==============
input register, reset alignment, decode and line setup         8
wait for a lane                                                at most 18
span bus                                                       2
lane, from span capture to beat release (``LANE_MIN_DELAY``)   at least 350
merge stages and ``px`` register                               3
margin                                                         3
total                                                          384
=============================================================  ==============

Beat j of a span captured by its lane at edge a is launched at a + D + j and
leaves the pins three edges later, while its BEAT was captured at n + j. So
D = 384 - 3 - (a - n) = 371 - W, which is at least 353 when W <= 18 and fits
the 9-bit ``span_delay``. A span whose D would fall below 350 is still sent,
and its unfinished beats leave late on time.

Wait for a lane
---------------

Line setup offers each span for dispatch at n + 8, where n is the capture
edge of its first beat, whatever the span's length. A span of b beats keeps
its lane busy for 6b cycles, and at one beat a cycle the next span is offered
b cycles later. Six busy lanes retire 6b cycles of work in that time, so once
all lanes are busy the total backlog met by each new span stays constant. It
grows only while some lane idles. Dispatch also keeps the free times of the
lanes within 24 cycles (one four-beat span) of each other, because a span
waits only while no lane is free. Which free lane it takes does not change
the wait, since every free lane has a busy time of 0 and the sorted busy
times are the same for any choice among them. The sorted remaining
busy times of the lanes at each offer therefore form a finite state space.

A search of that space over all sequences of span lengths 1 to 4 at one
beat a cycle gives a largest wait of 15 cycles at six lanes. The repeating
pattern 4, 4, 4, 4, 4, 3 of DR-7 reaches it once every six spans (14 when
each span is offered as it closes, the timing that the review used). Idle
cycles only lower the busy times, and a dispatch limited to one span a cycle
gives the same 15. Seven lanes give 8 and eight lanes 5. The budget keeps 18
cycles. A line setup that dispatched each span as soon as it closed would see
single waits of up to 18 cycles, but the collection and the wait together
again stay within 18. The budget holds in either form.

The holds of line setup behind a FRAME_START that applies a commit (section
Data flow) were not part of that search. They delay the offer of the spans
behind them by at most two cycles, while the lanes go on working down their
busy times, so a span's wait stays within 15 + 2 = 17 cycles by this
argument. The search has not been repeated with them.

Lane share
----------

The lane stores the result of pixel 0 of a span 329 cycles after it
captured the span, and pixel k 2k cycles later. Beat j is stored with its
last pixel, 3j + 2, and is read from the output queue one cycle before its
release at a + D + j.

==============================================================  ======
Lane stage, from the span capture at edge a                     Cycles
==============================================================  ======
front, from the span input register to the footprint            16
tag lookup of both levels and row requests                      4
wait for an even cycle and the lead FIFO write                  at most 1
lead FIFO delay (``LEAD_DELAY``)                                297
lead FIFO read, grant of level L and texel reads to the filter  4
trilinear filter                                                6
store in the output queue                                       1
capture to storage of pixel 0                                   329
==============================================================  ======

Beat j is stored at a + 329 + 6j + 4 and must be read by a + D + j - 1, so
it needs D >= 334 + 5j. The four beats of the longest span need D >= 349,
and ``LANE_MIN_DELAY`` = 350 leaves one cycle of margin inside the lane.

Beat 0 of a span that did not wait gets D = 371 and is stored 38 cycles
before its release. Beats are stored at most one in 6 cycles, and the output
queue holds at most seven beats.

Lead FIFO delay
---------------

A pixel's row request leaves the tag stage as the pixel enters the lead
FIFO, and its rows must be in the banks when the pixel leaves. The delay is
odd because the FIFO is written on even cycles and read on odd ones.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Part of the fill round trip
     - Cycles
   * - request path: lane register, spine, miss buffer, merge, outstanding table, request FIFO and its crossing, AR register
     - 8
   * - fabric, from the address handshake to the last beat: 280 ns / 1.122 ns = 249.6
     - 250
   * - return path: return FIFO and its crossing, ID lookup, credit check, fill bus stages, lane input register
     - 12
   * - reorder window: the last two words wait for banks that the reads leave free
     - 6
   * - queueing behind other requests and bursts
     - 21
   * - ``LEAD_DELAY``
     - 297

A slot may be given a new window only ``REUSE_DELAY`` = 304 cycles after its
last reference. That is the lead FIFO delay plus 7 cycles, which cover the
path from a reference to the FIFO write and from the FIFO read to the bank
read of level L+1. No fill can then overwrite texels that a pixel still in the FIFO will
read. At one pixel every two cycles, ceil(297 / 2) = 149 of the 256 FIFO
words hold live pixels.

Texel storage
=============

Tags
----

A lane has 32 slots. Each tag holds the context (2 bits), frame bit (1),
level (3), tile column (10), top row y0 (13, a texel row at that level), a
match bit, eight valid and eight pending bits indexed by texel row mod 8, and
the time of its last reference. A window covers rows y0 to y0+7 of columns
16 col to 16 col + 15.

A lookup is made for each level that a pixel uses. For each distinct tile
column among ``c0 >> 4`` and ``c1 >> 4`` it needs a tag with the match bit
set, the same context, frame bit, level and column, and y0 <= r0 and
r1 <= y0 + 7. The lowest slot index wins when several qualify.

The time of the last reference is held as the cycle at which the slot ages,
``REUSE_DELAY`` - 2 cycles after the reference and counted modulo 512, and an
aged flag rises in that cycle and stays set until the next reference. Nine
bits are enough because ``REUSE_DELAY`` is below 512 and the flag holds. The
key of each slot is loaded through a clock gate enabled by its allocation, and
the ageing cycle through one enabled by its reference.

- A hit whose needed rows are valid or pending makes no request.
- A hit with a needed row neither valid nor pending requests the missing
  rows into that slot and sets them pending.
- A miss allocates a slot, sets y0, sets match, clears all rows and
  requests rows r0 and r1. y0 is r0, except for a lookup that walks up the
  source, whose window ends at its row r1 (y0 = r1 - 7, or 0 when r1 is
  below 7). A lookup walks up when its r0 lies one to seven rows above the
  r0 of the lane's last lookup at the same place in the pixel (level L or
  level L+1). The next lookups of a walk up the rows then fall in the window
  that it opened, as those of a walk down do with y0 = r0.
- Each referenced slot takes the current time as its last reference.

A slot may be allocated only when none of its rows is pending and its last
reference is at least ``REUSE_DELAY`` old, the lowest eligible index first.
When no slot is eligible, or the lane's request queue has no free place,
nothing is allocated or requested and the pixel is late. The queue holds
eight lookups of up to four requests each and sends one request a cycle, so
the six lookups of one BEAT find places behind an idle miss port. Rows r
and r+1 of one tile (r mod 8 not 7) go as one two-row request, a 128-byte
burst. Rows of two tiles go as two one-row requests of 64 bytes.

At the frame start notice of context c, each tag of context c whose frame
bit equals the new bit loses its match bit. Pending bits and reference times
are kept. The frame bit alone would let frame n + 2 hit the windows of frame
n (DR-4, DR-17).

Banks
-----

A bank word holds four texels of one row. Word column ``wx = c >> 2`` of row
r of a window goes to bank ``(wx mod 2) + 2 (r mod 2)`` at address
``slot*8 + ((r mod 8) >> 1)*2 + ((wx mod 4) >> 1)``. The two columns of a 2x2
footprint lie in one word or in two words of opposite parity, and its two
rows have opposite parity. One level therefore touches at most one word of each
bank and is read in one cycle. A footprint may use two slots when c0 and c1
lie in two tile columns. Each bank gives at most two adjacent texels of its
word to the filter, which is the pair alignment.

Fills
-----

A fill beat carries slot, row mod 8, half (texels 0 to 7 or 8 to 15), data
and error. It is two words of one row (wx = 2 half and 2 half + 1), written
to banks 0 and 1, or 2 and 3 for odd rows, at the same address
``slot*8 + (row >> 1)*2 + half``. An error beat writes zeros. Words are
always written whole.

The reorder window holds 8 beats (16 words). Each cycle it grants each bank's
oldest word that does not collide with a read in that cycle, and reads always
win. A row becomes valid, and stops pending, once its four words are written.
The top starts with 8 credits a lane, and the lane returns one for each beat
that leaves the window. The window cannot overflow (DR-9).

``fill_cancel`` follows a fabric reset or a withdrawal. At the cancel the lane
drops every beat in the reorder window, and the beat that arrives with the
cancel, and returns a credit for each, because the rows' slots may be
reallocated as soon as their pending bits are cleared (DR-21). It empties its
request queue and clears every pending bit except those of the rows of the
request that leaves its miss port in that cycle, which reaches the top after
the cancel and is still filled. The top empties its miss buffers and drops the
requests that reach it in a fixed window of two cycles, which closes just
before that request arrives (DR-20). Cancelled rows stay invalid, and later
lookups request them again.

Lead FIFO entry
---------------

An entry uses 85 of the 128 bits of a word. For each of levels L and L+1 it
holds the slots of columns c0 and c1, r0 mod 8, r1 mod 8, c0 mod 16,
c1 mod 16, fu and fv (32 bits). It adds f (4 bits), the no-source, late and
level-L+1 bits, and a pixel marker. A span also writes a record word with
its own marker, the 10-bit time of the release of beat 0 and the beat count
(2 bits), which the output queue takes when the word is read. When the entry is read, level L is granted
in one cycle and level L+1 in the next. A pixel whose rows are not all valid
at its read grant is late.

Fill bandwidth
==============

The fill bus carries one 256-bit beat a cycle, 32 bytes x 891 MHz =
28.5 GB/s. The AXI4 port carries 32 bytes x 1.0 GHz = 32 GB/s, and the fill
bus sets the envelope. Between two lines a lane touches far more tile
columns than its 32 windows. Each line fetches its own rows, and the
envelope is stated for the worst line rather than the frame average.

Identity and translation at 8K read two texel rows of each tile column on
each line, 2 x 64 bytes for 16 pixels, which is 8 bytes a pixel.

=========================================  ============  ==========  ================
Input rate                                 Gpix/s        GB/s        fill bus share
=========================================  ============  ==========  ================
8K raster                                  2.376         19.0        67%
one beat a cycle                           2.673         21.4        75%
=========================================  ============  ==========  ================

Adjacent spans on different lanes touch the same tile column within a few
cycles, long before the first beat of its burst returns. Their requests
merge, and each row crosses the fill bus once, except a row that a lane asks
for alone because it still holds the other row of the pair (Requests that
meet). Minification and rotation need more. A scale of 0.75, for example, reads 10.7 bytes a pixel from level 0 and
5.3 from level 1, 16 in all, which an 8K raster cannot sustain. Beyond the
envelope, pixels go late, and the output timing never changes.

The merge window covers adjacent spans, which request a tile column within a
few cycles of each other. Requests further apart, for example on the next line
of a narrow window, find their burst only while it is among the 16 latest, and
otherwise read the rows again. The bench runs measure the bursts issued with
the window against a table that matched every open burst (measured before the
last frames of scale_translate, keystone, rotate_birdseye and fabric were
added):

=================  ==================  ===============
Run                all open bursts     merge window
=================  ==================  ===============
workload           602                 602
scale_translate    387                 387
keystone           351                 359
rotate_birdseye    276                 292
contexts4k         406                 406
rate2376           400                 400
fabric             421                 421
overload           703                 701
=================  ==================  ===============

Outstanding bursts
------------------

An ID is held from its allocation to the delivery of the last beat, about
300 ns (267 cycles) with a fabric at 280 ns. A line whose footprint rows
straddle a tile row (r0 mod 8 = 7) needs two 64-byte bursts for each tile
column instead of one 128-byte burst.

=================================  ===================  ==================  =================
Line at 8K, identity               bursts a cycle       outstanding         at 2.376 Gpix/s
=================================  ===================  ==================  =================
rows within one tile               3 / 16 = 0.19        0.19 x 267 = 50     45
rows straddling two tiles          6 / 16 = 0.38        0.38 x 267 = 100    89
=================================  ===================  ==================  =================

The architecture plan's 64 IDs would carry 64 x 64 bytes / 300 ns =
13.7 GB/s on the straddled line, against 21.4 GB/s needed. 128 IDs carry
27.3 GB/s, and the ID is therefore 7 bits (DR-15).

Tag working set
---------------

A slot is held from its allocation through the last reference of its span
(up to 22 cycles) and then for ``REUSE_DELAY``, 326 cycles in all for a
four-beat span. Under identity a span of b beats reads 3b + 1 texel columns,
which touch 1 + 3b/16 tile columns on average, 1.75 for four beats and 2 at
worst.

- 8K identity at one beat a cycle. Each lane receives a four-beat span every
  24 cycles and holds 326 / 24 x 1.75 = 24 slots, 27 at worst.
- Four 4K contexts in runs of four beats with one idle cycle in nine. Nine
  cycles carry two runs, and an idle cycle inside a run splits it into two
  spans. Three spans of 8 beats touch 3 + 24/16 = 4.5 tile columns. A lane
  then holds about 4.5 / (9 x 6) x 320 = 27 slots when every other run is split and
  25 when idle cycles fall at random, about 26 (DR-16).
- The same contexts interleaved beat by beat give one-beat spans, 8/9 x 1.19
  = 1.06 tile columns a cycle. A lane then holds 1.06 / 6 x 308 = 54 slots.
  That is why the command stream keeps runs of four.
- A rotation whose footprint walks up or down the source rows by s rows a
  pixel opens a window every floor(6/s) + 1 lookups of a level, since a
  window that a walk up opens ends at the lookup's lower row. The first
  lookup of a span after one elsewhere opens one more. rotate_birdseye's
  walk (about 122 degrees at a scale of 1.58, every pixel blending levels 0
  and 1) climbs 1.3 rows a pixel at level 0 and 0.7 at level 1, so a
  four-beat span opens three or four windows at level 0 and two or three at
  level 1 in each tile column that it reads, where a window at every lookup
  would make 24. Line setup may give one lane two such spans within the
  reuse delay while other lanes idle, and their windows fit in its 32
  slots. The estimate of the case (``gen_cases.py --report``) holds at most
  16 slots in a lane.

Memories
========

The architecture assumed 256 x 128 macros for the texel banks and the lead
FIFO. That shape is withdrawn, and the flow's set-up deletes
``fakeram_256x128`` from its run-time copy of the platform. Each planned
array is rebuilt from two ``fakeram_256x64`` placed side by side, each behind
the wrapper ``dve_sram_256x64``, and each planned array is a wrapper module
of its own. The split is by width, with a common address and common enables,
so the read path gains no bank select, and the pixel stream is unchanged bit
for bit and cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 8 28 14 18 16

   * - Planned array
     - Per lane
     - Replacement
     - Wrapper
     - Bits used / placed
     - Worst read slack at SS
   * - texel bank 0 to 3, 256 x 128
     - 4
     - two ``fakeram_256x64``, texels 0 and 1 in the low macro, texels 2 and 3 in the high one
     - ``dve_texel_bank``
     - 32,768 / 32,768 each
     - +200.5 ps (bank 0) to +493.0 ps (bank 2), estimate
   * - lead FIFO, 256 x 128
     - 1
     - two ``fakeram_256x64``, bits 0 to 63 and 64 to 127
     - ``dve_lead_ram``
     - 21,760 / 32,768 (85 of 128 bits a word)
     - +57.3 ps, estimate

The slacks are those of the routed lane after its ECO, run
``lane_s25_eco`` (``6_final``, not signed off), at the slow corner with
propagated clocks and the flow's extracted parasitics (``make
substitution``), from the macros' outputs to the registers that take the
read. Into the macros the worst slack is -565.4 ps (bank 3) to +401.0 ps
(lead FIFO), on the write data from the reorder window; bank 3's figure
comes from a buffer of the ECO's slew repair on the window's select, and
before the ECO the worst was -103.0 ps (``lane_s25``'s final report). In
``lane_s11e`` the read slacks were +247.5 to +479.8 ps for the banks and
-39.4 ps for the lead FIFO. In the first routed lane, ``lane_s8``, which had
no repair after global routing, the read slacks were +169.0 to +496.2 ps
for the banks and -81.5 ps for the lead FIFO, and the write data missed by
up to 621.2 ps. They are estimates, since the macros have a typical view
only. After placement, with
ideal clocks (run ``lane_s6``), the read slacks were +602.4 to +679.0 ps
for the banks and +291.4 ps for the lead FIFO.

That is ten macros a lane and ``10 LANES`` in the block, 60 at six lanes. The
macros have a typical view only. Their timing takes a 10% derate, and any
figure that rests on it is an estimate. That view gives 218 ps from clock to
output and 50 ps of setup and of hold, which stand for all corners. The
texel read has
about 1,122 - 35 - 240 = 850 ps for the pair alignment, its wires and the
setup of its register after the derate (estimate).

Floorplan
=========

Lane outline
------------

The flow sizes the core from the synthesized netlist. It counts each
flip-flop at the area of its scan version, adds the macros and the tap cells (two a
row and one more every 25 um of row), and divides by the planned utilization of 53%. The core
is 2:1 unless the macro row needs more width. Five pairs of two macros with
an 8 um channel in each pair take 5 x (2 x 16.72 + 8) = 207.2 um, and a
10 um margin at each end for the edge registers gives a least width of
227.2 um. The lane has a 1.08 um margin around the core.

The table compares the pre-synthesis estimate, made from the architecture
plan's counts, with run "lane_s2" (the lane RTL of commit b42fafa), placed
with its scan flip-flops and clock gates.

==============================  ======================  ======================
Content                         Estimate                Run "lane_s2"
==============================  ======================  ======================
flip-flops                      8,000                   11,270
other cells                     18,000                  61,817
``fakeram_256x64``              10                      10
design area                     13,103 um2              18,048 um2
lane outline                    229.4 x 111.2 um        263.03 x 132.84 um
utilization                     52.9%                   52.9%
==============================  ======================  ======================

The estimate took 0.36 um2 for each scan flip-flop, 0.17 um2 for each other
cell and 702.2 um2 for each macro. The lane of run "lane_s2" is 2:1, since its
cells need more width than the macro row. After detailed placement its worst
setup slack is +35.1 ps at the slow corner with ideal clocks. The 8 to 24%
growth of cell area from the scan netlist to routing would raise the
utilization to 57 to 66%.

Macro row
---------

The macros stand in one row of five facing pairs along the north edge of the
lane, 42 um tall, flush with the core and with a 1.08 um halo. From the west
they are the lead FIFO pair and texel banks 0 to 3. A fakeram has all its pins
on its west edge on M4, so the west macro of each pair is mirrored and both
face the 10.8 um channel between them. The channels hold no logic. A soft
placement blockage over each one, reaching 5.4 um below the row, keeps the
global placer out of the channel and its mouth, so that their tracks serve
the nets that leave the pins, while repair and hold buffers for the pins can
still be legalized there. With cells up to the row, global routing
overflowed at the mouths (55 overflows in run ``lane_s13``, 17 with the
mouths kept clear in run ``lane_s14``). Logic runs west to east below the
row. The span input, stepper, derivatives and tags lie at the west, the
window in a band under the bank pairs, and the filter and output queue
towards the east edge. The global placer is held to that band for the
window's cells (removed after global placement), because with the fill-data
registers at the west edge it drew the window and its bank-write
multiplexers into the corner west of the row, 113 um from the write pins of
bank 1 (run ``lane_s14``).

The macro OBS covers M1 to M4, and the global router takes no track over a
macro on any layer up to M5, the lane's top routing layer. The row therefore
carries no signal in either direction, and every net of a macro leaves it
through its channel's south end. In the first floorplan the row ran across the
middle of the lane, and its north and south halves were joined only through
the channels and the row's two ends. Global routing did not converge (run
``lane_s2_cts``, and run ``lane_s3`` for the measurement of the resources).

The lane below the row is 130.68 - 42 - 1.08 = 87.6 um tall in the core of run ``lane_s4``. M2 has seven
tracks in each 0.27 um row, one of them under the follow-pin rail, which
leaves 6 / 0.27 = 22.2 tracks a micron, and M4 has 20.8 tracks a micron at a
pitch of 0.048 um. A vertical cut below the row holds 87.6 x (22.2 + 20.8) =
3,767 horizontal tracks.

=====================================  ===========  ================================================================
Cut below the row                      Nets         Main groups
=====================================  ===========  ================================================================
west of the lead FIFO pair             391          fill bus 269, lead FIFO write 82, control 40
lead FIFO pair to bank pair 0          381          fill bus 269, lead FIFO read 72, control 40
bank pair 0 to bank pair 1             542          ports of banks 1 to 3 (3 x 138), read data 64, filter controls 64
bank pair 1 to bank pair 2             468          ports of banks 2 and 3 (2 x 138), read data 128, filter controls 64
bank pair 2 to bank pair 3             394          port of bank 3 (138), read data 192, filter controls 64
east of bank pair 3                    320          read data 256, filter controls 64
=====================================  ===========  ================================================================

A bank port is 8 address bits, two enables and 128 bits of write data, and
each bank sends 64 bits of aligned read data east. The net counts are
estimates from the unit interfaces. The busiest cut needs 542 of the 3,767
tracks (14%), which leaves the rest to the local wiring of the cells. In the
planned outline, five columns of two macros would have left 23 um for all
west-east nets (DR-6).

A 10.8 um channel has 10.8 / 0.036 = 300 M3 and 10.8 / 0.048 = 225 M5
tracks, about 520 less two strap pairs and about 390 after the global
router's derating of 25%. The nets that leave a texel bank channel are its
port and read data, 138 + 64 = 202, and those of the lead FIFO channel 154,
with the buffers that repair puts on them. Channels of 8.1 um (about 290
tracks) left 892 overflows at the mouths of three channels after 50 overflow
iterations of global routing (run ``lane_s4``).

Lane pins
---------

The west edge carries the span bus (386 pins), the fill bus with its credit
(269), the row requests (37), ``clk`` and ``rst_n``, 694 pins in all, on M4
at 0.048 um pitch along the 137.16 um edge of run "lane base", 2,857 places
(24%). ``clk`` sits at the middle of the west edge. The east edge carries the 196 pixel pins and
the south edge the ten test pins. The pins stay where the routed lane of run
``lane_s11e`` has them (``flow/dve_lane/pin_positions.tcl``, written from
that layout by ``scripts/pin_positions.tcl``), because the top is
floorplanned against them.

Every register at a west or east pin, with the port buffer and any gate
between them, is set down in the rows nearest its pin, at most 6 um from the
edge, before global placement, and held there while the other cells are
placed. Spread over the lane with the rest, the fill-data registers ended up
to 206 um from their pins, and the input paths, which get only 30% of the
period inside the lane, missed setup by 92.9 ps (run ``lane_s11e``). The
placement check fails if any port register lies more than 10 um from the
nearest pin that reaches it.

Block outline
-------------

The lanes are stacked north to south with channels of at most 12 um, and the
block is about three times as tall as it is wide. A 6 um margin at the north and south
edges keeps room for the test pins. The table was derived from the planned
lane outline (229.4 x 111.2 um) and the architecture plan's estimate of the
top, and both have since been measured larger.

======  ============  ===========  ================  =============================
LANES   Height um     Width um     Spines um, both   Free area for the top, um2
======  ============  ===========  ================  =============================
6       739.4         246.5        17.1              29,150
7       862.7         287.6        58.2              69,450
8       985.9         328.6        99.2              119,870
======  ============  ===========  ================  =============================

The height is ``LANES`` x 111.24 + (``LANES`` - 1) x 12 + 12 um and the width
a third of it. The top's logic lies in a west spine (decoder, line setup,
fill arbiter, outstanding table, AXI4 crossing) and an east spine (merge,
``px`` register, status). The architecture plan estimated the top at 15,000
cells, which would have filled spines of 12 and 5 um to a third.

The block is built from the measured lane (263.0 x 132.8 um, run "lane_s2")
and top (79,722 cells, run "top_s2b"). Six lanes with channels of 10.8 um
give a core 851.0 um tall. At three times as tall as wide the west spine was
21.2 um, and line setup's carry-save trees and the fill arbiter spread along
it so far that placement missed by 442 ps (run "top_s2b"). The flow therefore
sets the width at 1/2.7 of the height, and with the east spine at its least
width of 8.1 um the core is 321.8 x 851.0 um (2.64:1) with a west spine of
50.7 um. The top's own cells fill 20% of the spines and channels, and the
block places at 82% utilization with the lanes counted (run "top_s3b").
Each span spine pair register has an exclusive region 5.4 um wide on the
east edge of the west spine, between the span pins of its two lanes. Left
free, the upper pairs were placed near the dispatch register and missed by
1,093 ps (run "top_s2d"). With the regions the top places at -28.1 ps worst
setup slack (run "top_s3b").

Command, AXI4, clock and reset pins sit in the middle third of the west edge
(399 pins), the AXI4 port beside the clock crossing and the commands beside
the decoder (section West spine), and the pixel and status pins at the
middle of the east edge (215), so the farthest lane is half the stack away. Each lane's eight chain pins sit on
the east edge beside that lane, and ``scan_en``, ``test_mode`` and the top's
own chain pins on the west edge beside the first and last flops of each
chain, because a chain pin at the south edge is up to 800 um from the top
lanes or the middle of the spine, more than the scan budgets leave for the
wire (run "top_s3", -74.8 ps on ``scan_out[26]``). ``scan_en`` and
``test_mode`` stand on the south edge. The span bus and the fill bus, about 700 nets, run north and south
from the middle on M7 over the west part of the lanes, which takes 700 x
0.064 = 45 um of M7 at full use, and branch into each lane on M6. The span
bus has a register stage for each pair of lanes. The fill bus leaves one
register in the fill return for all six lanes, so it has no stage to place
beside a lane pair. The merge runs on M7 over the east part, with its first
register stage beside each lane pair.

West spine
----------

The spine's units stand south to north in the order of the fill and command
flows, each in a region of the spine that its cells must keep to in global
placement. The regions span the spine from its west edge to a corridor of
5.4 um that is kept for the buses to the far lanes, west of the span pair
fences. Each region is as tall as its cells' area needs at a utilization of
50% over that width (38.8 um).

==========  ==========================================================  ===============
Region      Units                                                       Height (um)
==========  ==========================================================  ===============
table       outstanding table with the merge window                     193.9
return      fill return, with the fill bus register                     21.6
crossing    AXI4 read master, FIFOs, reset synchronizer and bridge      86.9
arbiter     miss buffers, fill arbiter, the contexts' pyramid bases     131.0
decoder     command input and decoder                                   32.7
setup       line setup and the rest of the contexts                     162.8
==========  ==========================================================  ===============

The order follows the widest buses between the units, counted in the
synthesized netlist: the contexts' pyramid bases into the arbiter (2,071
nets), their matrices into line setup (1,339), the miss buffers to the
arbiter (886), the return FIFO to the fill return (281) and the table to the
fill return (198). A horizontal cut of the spine holds about 2,300 vertical
tracks (table below), which no context bus can share with the buses to the
lanes. The contexts are therefore split by use. Their base registers (shadow,
active and kept copies with their clock gates) stand with the arbiter, which
selects one base for each request, and their matrix registers stand with line
setup. The miss buffers stand with the arbiter and not beside their lanes,
because each exchanges 148 nets with the arbiter and 38 with its lane. The
crossing meets the arbiter at the middle of the block, so the AXI4 pins beside
the crossing (339.7 to 426.6 um) and the command pins beside the decoder
(557.6 to 568.8 um) both lie in the middle third of the west edge. The main
reset synchronizer stands in the crossing too, at the middle of the stack,
because every unit takes its synchronous reset from it within one cycle.
Beside the decoder it was 420 um from the table's south end, and the reset
into the table missed by 178.3 ps at placement (run ``top_s8e``, -7.1 ps in
run ``top_s8g``).

The detailed placer keeps every cell that is not in a region's group out of
the region, whatever the region's type. Buffers from repair, the clock tree
and hold repair would then be legalized only outside the units, and after the
tree 1,599 clock buffers of the table found no place within reach (run
``top_s8``). The regions are therefore removed after global placement, and
only the span pair fences stay. Global placement is not timing-driven, so
that the placed top does not depend on the lanes' timing views. With it, two
lane views with the same pins and outline placed the top 247 ps apart after
one buffer of its repair differed (runs ``top_s8c`` and ``top_s8d``).
Without it they give the same global placement and agree within 2 ps (runs
``top_s8e`` and ``top_s8f``).

Within its region the outstanding table stands in seven bands. Six hold
one lane's destination and slot registers with their clock gates and read
trees, and a seventh at the north end, beside the fill return and the
arbiter, holds the busy and position bits, the merge window and the
decoders. The bands steer global placement only. The entries are not
grouped, because synthesis pairs the entries differently in the read tree
of every bit, so that a group of entries would pull every bit's tree apart.
The table's synthesis buffers are removed before placement, and global
placement runs without its routability loop, which with the bands inflated
the cells for seven rounds and did not converge. With the bands the first
global route leaves 33 overflows, none in the spine, against 773 (runs
``top_s11`` and ``top_s10``).

The buses that cross the middle of the spine (y = 426.6 um) were counted
before any run, from the netlist with each unit's cells at its region's
centre and the lanes' pins where the outline puts them:

===================================================  =======
Bus                                                  Nets
===================================================  =======
span pair 1 registers to lanes 2 and 3               391
span dispatch register to the three pair stages      387
fill bus from the fill return to lanes 3 to 5        283
row requests of lanes 0 to 2 to the arbiter          111
table and arbiter (merge window, table writes)       60
arbiter and request FIFO, resets                     48
other control                                        13
total                                                1,293
===================================================  =======

================================  ==========  ==========  ===============  ===================
Layer                             Pitch (um)  Tracks      Taken by the     Left after the
                                                          grid             router's 25%
================================  ==========  ==========  ===============  ===================
M3 across the spine (50.65 um)    0.036       1,407       0                1,055
M5 across the spine               0.048       1,055       72               737
M7 across the spine               0.064       791         54               553
spine total                                                                2,345
M7 over a lane's west 20 um       0.064       312         22               218
================================  ==========  ==========  ===============  ===================

On M5 the grid's nine strap pairs in the spine take eight tracks each, and on
M7 the via stacks from M8 to the 18 straps take three tracks each. The buses
need 1,293 of the spine's 2,345 tracks (55%), which leaves the rest to the
units' own wiring next to the cut and to the global router's detours. M6 and
M7 over the lanes add 218 vertical tracks in the west 20 um of each lane,
where the lane's abstract blocks only M1 to M5. In run ``top_s6`` the table
stood across the middle at the placer's full density, and 2,384 nets crossed
y = 350 um, 854 of them the table's own. Global routing then left 15,983
overflows there. On this floorplan it leaves 178, one of them in the west
spine's units and none in the corridor (run ``top_s8b``).

Clocks and constraints
======================

====================  ============  ============  =================  ==============
Clock                 func          shift         Setup uncertainty  Hold uncertainty
====================  ============  ============  =================  ==============
``clk``               1.122 ns      10 ns         35 ps              8 ps
``aclk``              1.000 ns      10 ns         30 ps              8 ps
====================  ============  ============  =================  ==============

``clk`` is 1.5 times the 594 MHz 4K pixel clock. ``aclk`` is the fabric's
clock and is asynchronous to ``clk``. Mode ``func`` has ``scan_en`` and
``test_mode`` at 0. Mode ``shift`` has both at 1 and both clocks at
100 MHz. Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at
the slow and fast corners. Cells and nets take a 5% derate, early and late,
and the ``fakeram_256x64`` instances take 10%, because they have only a
typical view.

=====================  =============  =========  =========  ===============================
Ports                  Clock          Input      Output     Driver and load
=====================  =============  =========  =========  ===============================
``rc_*``               ``clk``        500 ps                ``BUFx2_ASAP7_75t_L``, 10 fF
``px_*``, ``st_*``     ``clk``                   560 ps     ``BUFx2_ASAP7_75t_L``, 10 fF
``m_axi_*``            ``aclk``       450 ps     450 ps     ``BUFx2_ASAP7_75t_L``, 10 fF
=====================  =============  =========  =========  ===============================

The delays are maximum values counted from the mean clock arrival at the port
registers, with a minimum of 0. The status outputs take the pixel budget
because they leave from registers beside the ``px`` register.

Inside the block, each lane input is captured by a register at the lane's
edge and each lane output leaves from a register. The path between a spine
register and a lane edge register gives 70% of the period to the top
(785 ps) and 30% to the lane (337 ps). Each level closes against its
share.

The clock crossings are the Gray pointers of the two FIFOs, the
request-acknowledge pair of the crossing reset and the fabric-reset notice.
Each is bounded by ``set_max_delay -ignore_clock_latency`` of one period of
its receiving clock, with ``set_false_path -hold``. The path from the
``aresetn`` pin to ``m_axi_arvalid`` and ``m_axi_rready`` is combinational
and bounded the same way.

Resets
======

``rst_n`` and ``aresetn`` are asynchronous at the pins. Each passes through a
``dve_sync`` of two flip-flops in its own domain, and every flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous reset. The only exceptions are ``m_axi_arvalid`` and
``m_axi_rready``, which are ANDed with the ``aresetn`` pin so that they are
low for the whole reset (DR-12).

Of the units on the command side, only the decoder takes the output of the
main synchronizer directly, because the command path is delayed to match it
and a command in the first cycle after ``rst_n`` rises must find the decoder
out of reset (DR-13). The contexts, line setup and status each register a
local copy, so they enter and leave reset one cycle after the decoder.
Nothing can reach them earlier, because the first word after a reset spends
at least two cycles in the decoder and its queue. The span spine registers
the reset once for each lane pair, and the lanes register it again at their
edge. The local copy in the contexts drives only the gates that force the
value bus to zero and the clock-gate enables, because the shadow and active
copies are cleared through the data path. The reset reaches all main-domain
registers within 32 cycles of the pin. What each reset does at the ports is
given under Resets in the interface specification.

The two crossing FIFOs and the outstanding table are reset as one unit
through a request and acknowledge pair of synchronizers, so neither side is
left with a stale pointer or ID (DR-3). No FIFO pointer takes the reset of
its own domain. Each side clears its pointers only while the other side is
stopped, and the other side restarts only after the cleared pointers have
passed its synchronizers. The fabric side clears its pointers while it sees
the request, and acknowledges once they are at zero and it is drained, no
earlier than its second edge with the request. The main side clears its
pointers in the release state. The fabric side keeps the acknowledge until it
sees the request low and the main side's pointers at zero. No request is
pushed while the main side is stopped. A main reset that finds the main side
in the release state while it still sees the acknowledge holds the request
low until the acknowledge has fallen, and only then raises it, because the
fabric side would otherwise take the new request while the main side runs on
the old acknowledge. A second main reset may therefore start in the request
or release state of a round once the fabric side is out of reset. Otherwise
the round assumes that a reset starts only when the round of the previous
reset has ended.

Main reset alone. The main side clears all its registers but its FIFO
pointers, including the outstanding table, and its drain request resets to
active, unless the main side is in the release state and still sees the
acknowledge, in which case the request rises once the acknowledge has
fallen. The fabric side keeps an address that it is presenting until it is
accepted (DR-18), drops the queued requests, accepts and discards the
returning beats and counts the bursts down. It acknowledges once the held
address has been accepted, the count is zero and both FIFOs are empty, and
clears its FIFO pointers. The main side then clears its own pointers and
issues nothing until the acknowledgement has fallen. No ID is reused while a
beat of its old burst can still arrive.

Fabric reset alone. ``m_axi_arvalid`` and ``m_axi_rready`` are low while
``aresetn`` is low. The pin reaches only these two outputs and the first
stage of its synchronizer. The synchronized reset clears the fabric side's
registers but not its FIFO pointers, and raises the alarm. The main side learns of
the reset through a synchronizer. It cancels all outstanding entries, pulses
``fill_cancel`` to all lanes, clears both FIFOs through the same request and
acknowledge pair and resumes when the fabric side is out of reset. The lanes
act on ``fill_cancel`` as given under Fills, and the pixels that waited for
the cancelled rows are late. Requests that wait through the reset are
withdrawn as given under Fill arbiter.

Design for test
===============

The design is full scan. Every flip-flop is a scan flip-flop, and the only
derived clocks come from ``dve_clock_gate``, an ``ICGx1_ASAP7_75t_L`` whose
test enable is tied to ``test_mode``. In ``shift`` mode all clock gates are
therefore open. The only latches are the lock-up latches where a chain enters
and leaves a lane. The SRAM macros are not on the chains. The chains are
stitched by the flow after the first global placement, and ``scan_out`` is
tied low in the RTL.

Chains
------

Each lane has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, of
2,818 and 2,817 flip-flops (11,270 in run "lane_s11e"). The RTL wires lane
``i``'s chain ``k`` to the block's ``scan_in[4*i + k]`` and
``scan_out[4*i + k]``, and the flow puts spine flip-flops on ``clk`` before
and after it. Chains 24 and 25 hold only spine flip-flops on ``clk`` and
chain 26 the flip-flops on ``aclk``, so no chain crosses a clock domain. No
chain ends on the first stage of a synchronizer.

The spine's 19,997 flip-flops on ``clk`` are shared so that the 26 chains on
``clk`` are equally long, (19,997 + 24 x 2,818) / 26 = 3,370 flip-flops.
The ``aclk`` chain cannot be lengthened, because it has no other flip-flops.
Chains are cut from the flip-flops in bands along the core's longer side,
south to north at the top, in the order of the lane pins that they serve, so
each lane chain takes spine flip-flops level with its lane or the next.

====================  ===========================================  ==========
Chains                Content                                      Flip-flops
====================  ===========================================  ==========
``4*i`` to ``4*i+3``  276 or 277 spine, the lane chain, 276 spine  3,369 to 3,371
24, 25                spine on ``clk``                             3,371, 3,370
26                    spine on ``aclk``                            2,265
====================  ===========================================  ==========

The longest chain loads in 33.7 us at 100 MHz. With the lane chains wired
straight to the pins, the top's own chains were 9,999, 9,998 and 2,265 long
(run "top_s6") and took 100.0 us. The lane chain length is a setting of the
top's flow (``DVE_SCAN_CHAINS``) and must follow the lane's flip-flop count.

Lock-up latches
---------------

The spine and each lane have clock trees of their own. At SS in run
"top_s6", a lane's ``clk`` pin is clocked 96 ps before the spine's mean
arrival, and the lane's own tree adds 378 to 651 ps (views of run
"lane_s11e"). A lane's flip-flops are therefore clocked 280 to 560 ps after
the spine's, and its ``scan_out`` changes about 680 ps after the spine's
edge (560 ps at FF, where the pin and the spine are clocked alike). Shift
data from a port straight into a lane missed hold by 293.4 ps at SS and
300.9 ps at FF in that run.

A ``DLLx1_ASAP7_75t_L`` latch (``scan_lockup_entry_N`` and
``scan_lockup_exit_N``), transparent while ``clk`` is low, stands at each
lane chain pin. It is clocked from the branch of the spine flip-flop next to
it, so it has the spine's latency. On the way in it holds the spine's bit
through the high phase and passes it at the falling edge, half a period
before the lane's flip-flops capture it. On the way out it closes at the
spine's edge, before the lane's bit changes, and passes that bit to the next
spine flip-flop at the falling edge. Neither direction depends on the skew
between the trees or on delay cells, as long as it stays under half a
period. A latch that leaves a lane feeds a spine flip-flop and never a port,
because a port driven from the falling edge would use the half period that
the shift budget gives the tester.

Checks
------

``scripts/scan_shift.py`` traces every chain in the database from
``scan_in`` to ``scan_out`` and fails when a flip-flop is on no chain, a
latch other than a lock-up latch is found, or a chain enters or leaves a lane
without a lock-up latch. It then shifts a random pattern through all chains
at once in simulation of the netlist, with each lane's netlist in its place,
and fails when any chain does not give back its input after its length
(``make check-scan``, ``make check-scan-top``).

Power, layers and threshold voltages
====================================

The lane routes signals on M1 to M5 and carries its grid
on M1 and M2 follow-pin rails at the row pitch and M5 straps, a VDD and VSS
pair every 5.4 um (0.12 um wide, 0.072 um apart). The straps extend to the
lane's boundary and are its supply pins. They cross the macros and connect to
the macros' M4 supply bars. The top routes signals on M1 to M7, including
M6 and M7 over the lanes, and carries power on M8 and M9 straps with via
stacks down to the lanes' M5 straps, and a rail and M5 grid in the spines.

The static IR-drop limit of 3% per rail is shared as 1% in the lane and 2%
at the top, because the drops of the two levels add. IR analysis takes
1.6 mW for each ``fakeram_256x64``, 16 mW a lane, and the activity of the
testbench's workload run for the cells. No smaller macro is used.

LVT is the primary threshold voltage and SLVT is used only where a path needs
it, at most 25% of the cells at each level.

Implementation flow
===================

Clock tree of the lane
----------------------

The lane's clock tree is built of BUFx12f buffers from the clock pin at the
middle of the west edge, with clock wires estimated at the resistance of M5,
on which (with M4) the tree is routed. Before the tree is built, every clock
gate with more than 16 registers is cloned, one ICGx3 gate for each group of
16 nearby registers, and each clone is placed at the centre of its group.
The tree builder then treats the clones as sinks at the level of the leaf
buffers, so that the gated registers are clocked with the free ones. A
single gate for each window entry (265 registers) drove a tree of its own
three levels deep, and its registers were clocked about 150 ps after the
free ones (run ``lane_s11e``). With the clones (458 of them from 93 gates,
run ``lane_s12``) the gated registers' mean arrival is within 8 ps of the
free registers' at both corners.

That balance holds only with placement parasitics. The tree builder hangs the
clones on a tree of their own, and routed, that tree's trunk nets ran up to
3.4 times their span round the congested middle of M4 (240 um of wire for a
70 um span). At global route the gated registers were then clocked 72 ps
after the free ones at the fast corner, and 48 ps after them in the
extracted layout, which gave most of the lane's hold endpoints (run
``lane_s17``). A gate is therefore also cloned while its registers spread
over more than 20 um (width plus height), since one slot's ten key
registers lay over 69 x 41 um and took two buffer levels under their gate.

The builder's clusters are held to 20 um across, at most 12 registers under
a leaf buffer and at most 4 clock gates under a buffer of the gates' tree.
Left to itself it chose clusters of 10 registers over up to 50 um and
groups of 4 gates over up to 84 um (run ``lane_s18``), so that one leaf
buffer stood 50 um from a register that then had a 168 ps clock edge once
routed (run ``lane_s17_eco``). No net of the tree is split after it is
built. An earlier split of slow nets into groups under buffers of their
own stacked two or three such buffers over the fill-data registers and
none or one over the other free registers, and the fill-data registers were
clocked 116 ps after the port registers' mean at SS. With the compact
clusters and no split the port registers lie within 44 ps of their mean at
global route (run ``lane_s19a``).

After global routing, and before setup repair, each branch of the register
tree with at most 300 registers gets BUFx12f buffers in series at its root
until its mean arrival lies 24 ps ahead of the gated registers' mean, the
amount by which global route reads the gated tree late. A branch that is
already late, such as the fill-data inputs', gets none.

The SRAMs take their clock from the register tree. Their clock pins are
taken off the clock net while the tree is built. Each then gets a BUFx12f
of its own beside its clock pin, driven from the input net of the nearest
leaf buffer of the ungated register tree, so that an SRAM is clocked at the
leaves' level with the registers that launch its inputs. Joined to that net
directly, 50 to 60 um away, two banks shared one net and were clocked 40 ps
after the registers with 290 ps edges (run ``lane_s19a``). The lead FIFO's
pair is joined one level further up, because its read is short of time. After the tree the
constraints are read again, so that the port budgets count from the built
tree's mean arrival, and setup and hold are repaired at the slow and the
fast corner with a hold margin of 10 ps.

Clock tree of the top
---------------------

The top's tree is built of BUFx12f buffers from each clock pin, like the
lane's. Each lane's ``clk`` pin is a sink whose own insertion delay comes
from the lane's timing view, which carries it as clock-tree-path arcs
(written from the lane after its tree, one corner a session). The tree
builder therefore clocks the lanes' pins ahead of the spines' registers, by
about the lanes' internal insertion. The views of a lane after its tree
overstate the routed lane's latency slightly, so the top's hold is judged
again at sign-off against the routed lane's views.

The top's clock gates are cloned as the lane's are, one ICGx3 for each
group of 16 nearby registers. Each clone is a sink of the tree and drives
its registers directly, with no tree of its own. The builder had put a
buffer and two more below it under every clone, 9,715 BUFx12f in all, and
1,171 of them among the context unit's registers at the core's west edge,
which filled that corner to 87% of its area before hold repair (run
``top_s19e``). Without them the top's tree has 1,081 buffers and that corner
holds 66% (run ``top_s19i``).

Routing
-------

The lane routes on M2 to M5 and the top on M2 to M7. Before the lane's
global route, the double-spacing rule is taken off the tree's root nets,
because the router otherwise drops it a few nets at a time where the nets
cross congestion and starts its overflow iterations again.
In the first full pass both levels hand the congestion left after their
overflow iterations to the detailed router, whose iterations are bounded,
and the violations left are counted at sign-off.

Continuous integration
----------------------

CI runs ``.ci/run``, which runs the test command and the flow side by side. A
quarter of the machine's cores, and at least two, go to the flow and the rest
to the test, and both counts are passed down, so that a rerun on the same
machine places alike. The flow takes the lane through global placement only.
The checks after global placement fail on an unconstrained endpoint or a
constraint that matches nothing (the committed SDC is read again and
``check_setup`` must be clean), on an illegal macro, and on a supply pin off
its net or a grid in pieces. Standard cells are held to the grid and to the
macro keep-outs only after detailed placement, since global placement leaves
them off the rows, and at that stage the floorplan check holds the rows out
of the keep-outs instead. ``signoff run --early`` then judges the globally
placed lane and the top's synthesized netlist. The top's netlist keeps
``dve_lane`` as a black box, so it is synthesized against a timing view
written from the lane's floorplan and does not wait for the lane's placement.

Verification
============

Reference model
---------------

``model/dve_model.py`` computes each pixel bit for bit from the pixel
arithmetic of the interface specification, and ``model/gen_cases.py`` writes
the vectors of each testbench run to ``tests/cases/``. For each run it writes
three files.

====================  =========================================================================================
File                  Content
====================  =========================================================================================
``NAME.cmd.hex``      one 68-bit line a cycle: ``[63:0]`` ``rc_data``, ``[64]`` ``rc_valid``, ``[65]`` ``rst_n``
                      low, ``[66]`` ``aresetn`` low, ``[67]`` picture generation + 1
``NAME.exp.hex``      one 200-bit line a BEAT in command order: ``[191:0]`` expected ``px_data``, ``[194:192]``
                      late allowed for each pixel, ``[195]`` may vanish, ``[196]`` must vanish, ``[199:197]`` zero
``NAME.txt``          the transform, what the run tests, the fill bytes per line and the peak slots per lane
====================  =========================================================================================

Line i of a ``.cmd.hex`` file is driven on edge i of the run. Edge 0 is the
first edge after the testbench's own reset has been released and 8 idle
cycles have passed. The picture generation changes only in blanking with no
fill outstanding.

The testbench's fabric and the model share the frame store contents. The
32-bit word at byte address A in picture generation g is::

    T(A, g) = (((A >> 2) * 32'h9E3779B1) ^ ((A >> 2) >> 5) ^ (g * 32'h01010101)) mod 2^32

With ``+errors=1``, the testbench returns ``rresp`` = 2'b10 on each beat
whose 64-byte row address satisfies ``((A >> 6) % 61) == 7``, whatever burst
carries it. The lane writes zeros for an error beat, so the model reads zero
texels for those rows.

With ``+hold_ar=FIRST:LAST``, or up to four such windows in order and
separated by commas, the testbench holds ``m_axi_arready`` low for the lines
that it drives at edges FIRST to LAST, and the fabric still checks every AXI4
rule in that time. The run fails if no address waits at the port inside a
window. At every address handshake the testbench also checks that the burst
lies in a level of a pyramid that a FRAME_START has applied, from the CONFIG
and COMMIT words as it decodes them. The window belongs to the case, so ``model/gen_cases.py``
writes it into the run's plusargs and stops when the bench lists in
``designs/dve.json`` and ``designs/dve_lane.json`` differ from them.

Testbench
---------

The top-level testbench ``tb/dve_tb.sv`` is self-checking and is written from
this specification, independently of the RTL. Every run checks
that each BEAT that appears does so exactly 384 cycles after its capture and
prints ``FIGURE latency_cycles 384`` when all do. A run ends once the fabric is
idle after the last command line. Its watchdog fires once no fill beat has
arrived for 400 cycles, or 3,000 cycles after the last command line, because
an overloaded engine leaves the fabric a backlog of bursts after its last
pixel.

====================  ==========================================================================================
Run                   Content
====================  ==========================================================================================
workload              identity on an 8K window at one beat a cycle with mixed span lengths, including a line whose
                      rows straddle a tile row with no late pixel (DR-15), with every burst returned at the end of
                      its 280 ns window (``+latest``). Prints ``FIGURE sustained_mpix_per_s`` and
                      ``FIGURE latency_cycles`` and gives the activity for power.
scale_translate       frames of a 0.75 scale, then a translation, on context 0, then a frame magnified 100 times and
                      rotated by 30 degrees with a bias of +127 (level-of-detail exponents below 4/256 texel a pixel),
                      then a frame magnified along x alone, in runs of four beats of two contexts that shear v in
                      opposite directions, so that a lane steps its span while the span bus carries the other's,
                      then an identity frame that opens eight windows in lane 0 and eight in lane 3 and reads each
                      again while its rows are pending and once they are valid, and no 64-byte row may be read
                      twice (``+once``)
keystone              keystone transform, then a mirrored frame in steep perspective along x (w changes along x),
                      then one BEAT whose first two pixels step from level 0 to level 1 while both straddle the
                      same two tile columns of level 1, so that a lookup at one level follows the allocation of
                      its own windows by the lookup before it (DR-19), then one BEAT whose second pixel needs
                      four one-row requests behind the five of the first
rotate_birdseye       a rotation of 30 degrees, then a bird's-eye view, then one BEAT rotated by 70 degrees whose
                      last pixel needs rows with the same index in a window of level 0 and in a window of level 1,
                      which no later lookup asks for, then a trilinear rotation of about 122 degrees that walks up
                      the source rows, in one-BEAT spans every 31 to 36 cycles, then in four-beat spans every 128
                      to 144 cycles on one context and on two
contexts4k            four 4K contexts in runs of four beats with one idle cycle in nine, no late pixel (DR-16),
                      then LINE_START and BEAT alternating at one word a cycle, with the LINE_STARTs on the
                      BEATs' context and then on another, with no word lost or refused
rate2376              identity at 8K at 2.376 Gpix/s, one idle cycle in nine (DR-8), then one-beat spans on random
                      tiles, one every 8 cycles, with no late pixel
reset_main            ``rst_n`` alone in mid-traffic with fills outstanding and an address waiting for
                      ``m_axi_arready`` (DR-18), and a BEAT in the first cycle after
reset_fabric          ``aresetn`` alone in mid-traffic with an address waiting and bursts in flight, then a line
                      whose rows straddle a tile row across a 100-cycle hold of ``m_axi_arready``, exact from 700
                      cycles after the hold
framestart            frame starts with fills outstanding and a changed picture every frame, so that frame n + 2
                      cannot reuse the windows of frame n (DR-17). Then ``m_axi_arready`` is held low
                      (``+hold_ar``) from frame E until frame G, two frame starts later, has asked for the
                      rows that E asked for on another lane, from a new base. G must be exact (DR-22, DR-23),
                      and the pixels of E and F, which wait for the held bursts, may be late. Frames H, I and J
                      follow 304 cycles apart with ``m_axi_arready`` held from before I until after J starts, and
                      no burst may lie outside an applied pyramid
fabric                out-of-order and interleaved return at up to 280 ns, with error responses, and a frame whose
                      level-1 footprints blend error rows with good rows. A last frame fills windows in part and holds
                      ``m_axi_arready`` low while pixels straddle into a window whose row has not arrived: those
                      pixels may be late, but never show the bank's old contents
nosource              invalid context after reset, w below the minimum, footprint outside, minification past the
                      last level (DR-5), and the right and bottom edges of a picture of 4 x 2 tiles
overload              strong minification and rotation at one beat a cycle, with late pixels expected
====================  ==========================================================================================

Murphi models
-------------

The fill and tag protocol is model-checked at the smallest size at which
requests collide: two lanes, two slots, two IDs, one context with its frame
bit and a merge window of one burst. ``murphi/fill_messages.m`` models the
messages (row requests, the merge window, merged entries, addresses, beats by
ID in any order, credits, cancels and both resets), and a message that a
state does not expect is an error. ``murphi/tag_pipeline.m`` models one
lane's pipeline cycle by cycle, with its tags, the lead FIFO, the reorder
window and the read grant, and only the stalls and bypasses given here. Both
check the ownership of slots and IDs, the texels in each valid row, the order
of requests and beats, and deadlock. ``make model`` runs them outside CI.
Their results, what each model leaves out and the findings DR-19 to DR-23 are
given in the design review.

The merge window follows the fill arbiter. A request joins only a burst in
the window and otherwise allocates a burst of its own, which reads the rows
again. Each allocation moves every entry of the window one place further out
and replaces an entry with the same key, which the allocating lane has already
joined. An entry also leaves at the first beat of its burst, at the frame
start that closes it and at either reset. A window of one burst is the
smallest that an open burst can leave, and with two IDs a later request for
the same rows then reads them with the other ID while the first burst is
still open. The model therefore reaches a join, each way out of the window
and two bursts that read the same rows at once.

For the window ``fill_messages`` also checks that the window holds only open
bursts of the current or the previous frame, and that a fill is on its way
only to a pending row of its own slot. A lookup asserts that no fill is on its
way to a row that it requests, so two bursts for the same rows never fill one
slot row twice or fill a slot that has been allocated again. A request outside
the window gets its data, because every pending row keeps a request, entry or
beat on its way and every fill drains once resets stop. Each of these checks
was seen to fail on a copy of the model with the matching rule taken out.

A window of one burst never holds two entries, so ``make model`` does not
reach a join behind a younger open burst, and in it the replacement of an
entry with the same key is the same step as the replacement of the oldest.
With ``MERGE_WINDOW`` set to 2 the model reaches both, checks that the window
holds one entry for a key and passes, but it runs too close to the limit of
``make model`` to be its setting. The model takes a merge and its table write
as one step, and it closes an entry when its first beat is delivered, since
the crossing FIFOs are left out. A merge decided in the cycle before its
burst leaves the window, which reaches the table one edge after the return
lookup and is added by that lookup, is therefore not checked by either model.

Cell counts and LANES
---------------------

The counts come from synthesis with the flow's settings (hierarchy kept, ABC
speed script, no adder map, LVT and SLVT), read from the design hierarchy
section of the synthesis report. The lane is run "lane_s2", the lane RTL of
commit b42fafa. The top is run "top_s3", the top RTL of commit 917c7cf, and
its count takes each of the six lane macros as one cell. The counts include
the clock gates, and the lane's count its 10 ``fakeram_256x64``. The first
counts, of runs "lane base" (86,521) and "top pre" (87,947), led to the
changes of DR-24 and to the lane's cuts described under each unit.

=============================  ===============  ===============
Level                          Estimate         Synthesized
=============================  ===============  ===============
lane (run "lane_s2")           26,000           73,097
top (run "top_s3")             15,000           76,985
six lanes and the top          171,000          about 516,000
=============================  ===============  ===============

``LANES`` is 6, the smallest value allowed. The estimate chose the value
whose total came nearest the target of 171,000 cells, but one lane alone is
about 73,100 cells, so six lanes and the top come to roughly 516,000, about
three times the target. More lanes would only move further from it. The
planned sizes are corrected to the measured ones, about 73,100 cells for the
lane and 77,000 for the top. The locked ceilings of 52,000 cells for the lane
and 30,000 for the top accept a synthesized count of up to 1.5 times the
ceiling (78,000 and 45,000 cells). The lane meets its ceiling and the top does
not, which is an open item.

=====================================  ==========  ==========
Lane unit                              Cells       Flip-flops
=====================================  ==========  ==========
derivatives (``dve_derivatives``)      15,793      507
tags (``dve_lane_tags``)               14,800      2,649
reorder window (``dve_fill_window``)   6,709       2,214
filter (``dve_filter``)                6,511       456
projection (``dve_project``)           5,722       264
output queue (``dve_lane_output``)     4,556       2,011
reciprocal (``dve_reciprocal``)        3,185       133
texel read (``dve_texel_read``)        3,001       445
request queue (``dve_lane_requests``)  2,774       452
footprint (``dve_footprint``)          2,694       336
pixel front, own logic                 2,531       840
stepper (``dve_stepper``)              2,216       150
lane, own logic and the rest           2,605       873
total                                  73,097      11,330
=====================================  ==========  ==========

- Derivatives. Eight multiply-add units take 11,644 cells. Four form the
  products of the coordinates with ``cw0`` and ``cw1``, and four scale the
  gradients by ``rcp``, each product split into a high and a low half.
- Tags. The 32 tags are compared in parallel for both tile columns of each
  lookup, and the eligibility, lowest-index choice and forward of DR-19 are
  built for all 32 slots. Each slot's key and ageing cycle are loaded through
  clock gates of their own, so they take no hold multiplexers.
- Reorder window. Eight beats of 256 data bits with their slots, rows and age
  matrix take 2,214 flip-flops, and the oldest-first choice for each bank
  selects one of eight beats for each of its 128 write data bits.
- Filter. The blends are sums of selected terms, with no multipliers.
- Output queue. Eight beats of three 64-bit pixels are held in gated
  flip-flops until their release, and a one-hot pointer held in flip-flops
  selects the beat that leaves.

The lane has 142 ``dve_clock_gate`` instances, each enabled from a register
of the lane.

=============================================  ==========  ==========
Top unit                                       Cells       Flip-flops
=============================================  ==========  ==========
outstanding table (``dve_outstanding_table``)  22,109      6,041
line setup (``dve_line_setup``)                15,726      1,684
contexts (``dve_context``)                     11,491      5,589
return FIFO                                    6,576       2,158
fill arbiter, own logic                        3,942       442
span spine (``dve_span_spine``)                3,497       1,160
miss buffers, six                              3,258       1,548
decoder with its queue                         2,632       1,141
request FIFO                                   2,491       726
fill return (``dve_fill_return``)              2,325       761
pixel merge (``dve_pixel_merge``)              1,764       784
the rest                                       1,174       264
total, lanes left out                          76,985      22,298
=============================================  ==========  ==========

- Outstanding table. Each of the 128 IDs holds a destination bit and a 5-bit
  slot for each lane and the row and half of its next beat (5,376 flip-flops
  for the lanes and slots). The merge window compares 16 keys of 30 bits, and
  the return reads an ID through an AND-OR over the decoded ID.
- Line setup. Each row has one multiplier tree, shared by line starts and
  spans, and the unit holds the span collection and the busy times of the
  lane choice.
- Contexts. Four contexts hold a shadow copy (568 bits), an active copy (568
  bits) and the bases and level-0 width of the frame that the last
  FRAME_START ended (258 bits), 5,576 flip-flops in all. Every bit is needed by
  the packet rules or by DR-22, so the unit is almost entirely storage. The
  shadow and active copies are cleared through the data path.

RTL freeze
==========

The RTL is frozen at the state of commit 917c7cf, which every layout run
from ``lane_s6`` and ``top_s5`` on is built from. From the commit that
declares the freeze on, a change under ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit message.
These changes were made after the freeze for failing tests. Every layout run
from ``lane_s29`` and ``top_s15`` on is built with the first five. The reset
bridge's change reaches only the top, and ``top_s17``, ``top_s17h`` and
every later top run hold it. The home lane of line setup reaches only the
top, and ``top_s18`` is the first top run built with it. The window of a
walk up the rows reaches only the lane, and ``lane_s33`` is the first lane run
built with it.

============================================  ======================================================================
Change                                        Failing case
============================================  ======================================================================
line setup: a span leaves right behind a      contexts4k, LINE_START and BEAT alternating at one word a cycle: the
LINE_START through a carry-save bypass        decoder queue filled, words were dropped and ``st_packet_error`` rose
line setup: lane of the folded tile column,   rate2376, one-beat spans on random tiles every 8 cycles: late pixels
else the next free lane above it              from the 29th span, when every span had gone to lane 0
fill arbiter, outstanding table, fill         reset_fabric, a straddled 8K line across a 100-cycle hold of
return: waiting requests withdrawn after a    ``m_axi_arready``: the last 300 BEATs late. framestart, frames H, I and
96-cycle lane backlog                         J with the AR channel held: bursts of H addressed from J's pyramid
lane request queue of eight lookups in        keystone, one BEAT whose second pixel needs four one-row requests
place of eight requests                       behind the five of the first: that pixel late
crossing FIFOs cleared only through the       the crossing proof (``tests/crossing``) on the earlier RTL: after a
reset round, fabric handshakes from           fabric reset the main side could read a return entry never written
registers, not from the ``aresetn`` pin
reset bridge: a main reset that finds the     the crossing proof with one main reset more, reaching the bridge in
acknowledge still seen after RELEASE waits    RELEASE: the main side read a return entry that the fabric side had
for it to fall before it requests again       cleared for the next request
line setup: the home lane adds the count of   rotate_birdseye, a trilinear rotation walking up the source rows at
spans of the same context and tile column     one BEAT every 31 to 36 cycles: two lanes took every span and opened
right before the span                         a window at every lookup, and pixel 2 of the 51st BEAT found no slot
lane tags: a window opened by a lookup that   rotate_birdseye's sixth and seventh frames, the same walk in four-beat
walks up the rows ends at its row r1          spans, each followed by 124 to 140 idle cycles, on one context and on
                                              two: two spans shared a lane within the reuse delay while others
                                              idled, and 20 of 198 pixels (6 lanes) and 60 of 396 were late
============================================  ======================================================================

Departures from the architecture plan
=====================================

======================  ======================================  ==========================================================
Item                    Specification                           Reason
======================  ======================================  ==========================================================
AXI4 ID                 7 bits, 127 outstanding bursts          A straddled line at 8K needs about 100 (DR-15).
merge                   within the 16 bursts allocated last     A compare with all 128 IDs cost 39% of the top (DR-24).
block outline           2.64:1, west spine 50.7 um              At 3:1 the 21 um spine spread the top's logic and placement
                                                                missed by 442 ps (runs "top_s2b" and "top_s2c").
lead FIFO delay         297 cycles, not 296                     Writes on even and reads on odd cycles make it odd.
latency split           lane at least 350, output path 3,       The lane is signed off alone against one figure, and
                        margin 3                                the output path is two merge stages and a register.
slot reuse              304 cycles after the last reference     The reads of a pixel end 7 cycles after the FIFO delay.
frame start             windows with the new frame bit lose     A one-bit frame tag would alias frame n - 2 (DR-17).
                        their match bit
fill addresses          from the pyramid of the request's       Pixels of a frame may request rows after the next
                        frame                                   frame start has applied a new configuration.
status                  three flags and a late count, cleared   The status can be cleared in any state, not only in
                        by STATUS_CLEAR                         blanking.
lane outline            263.03 x 132.84 um (run "lane_s2")      The plan's cell area counted all cells at 0.17 um2, and
                                                                the synthesized lane is almost three times its estimate.
LANES                   6                                       One lane is about 73,100 cells, so the 171,000-cell
                                                                target cannot be met at any allowed value.
======================  ======================================  ==========================================================
