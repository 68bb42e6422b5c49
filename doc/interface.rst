====================================
Guernsey-DVE interface specification
====================================

The engine ``dve`` maps a live output raster back into a source picture. Each
raster command word asks for three horizontally adjacent output pixels, and the
engine returns them exactly 384 main clock cycles later, filtered trilinearly
from a prefiltered pyramid that it reads through an AXI4 read master.
Configuration arrives in-band, as packets in the vertical blanking of the
command stream. This document gives everything that is seen at the ports of
``dve`` and of its hardened lane ``dve_lane``. The design specification
covers how the engine meets it.

Clocks
======

===========  ==========  ============  =============  ==========================================
Port         Domain      Period func   Period shift   Drives
===========  ==========  ============  =============  ==========================================
``clk``      main        1.122 ns      10 ns          all ports except the AXI4 read master
``aclk``     fabric      1.000 ns      10 ns          the AXI4 read master
===========  ==========  ============  =============  ==========================================

The two clocks are asynchronous. All ports are sampled and launched on the
rising edge of their clock. In the descriptions below, "edge n" is a rising
edge of ``clk`` and a cycle is a ``clk`` cycle unless ``aclk`` is named.

Top ports
=========

All outputs of ``dve`` come straight from registers, except ``m_axi_arvalid``
and ``m_axi_rready``, which are also gated by the ``aresetn`` pin. ``LANES`` is
the parameter of ``dve`` (6 to 8, default 6) and ``SCAN_CHAINS`` is
``4*LANES + 3``.

======================  ===  ===============  =====  ==========================================================
Port                    Dir  Width            Edge   Description
======================  ===  ===============  =====  ==========================================================
``clk``                 in   1                west   main clock
``aclk``                in   1                west   fabric clock
``rst_n``               in   1                west   main reset, active low
``aresetn``             in   1                west   fabric reset, active low
``rc_valid``            in   1                west   command word valid, no ready
``rc_data``             in   64               west   command word
``m_axi_arvalid``       out  1                west   read address valid
``m_axi_arready``       in   1                west   read address ready
``m_axi_araddr``        out  40               west   byte address, 64-byte aligned
``m_axi_arid``          out  7                west   burst ID
``m_axi_arlen``         out  8                west   1 (two beats, one texel row) or 3 (four beats, two rows)
``m_axi_arsize``        out  3                west   always 5 (32 bytes a beat)
``m_axi_arburst``       out  2                west   always 1 (INCR)
``m_axi_rvalid``        in   1                west   read data valid
``m_axi_rready``        out  1                west   read data ready
``m_axi_rdata``         in   256              west   read data
``m_axi_rid``           in   7                west   read data ID
``m_axi_rresp``         in   2                west   response, ``rresp[1]`` = 1 (SLVERR, DECERR) is an error
``m_axi_rlast``         in   1                west   last beat of a burst
``px_valid``            out  1                east   a beat of three pixels
``px_data``             out  192              east   pixel i at ``[64i+63:64i]``, pixel 0 leftmost
``px_late``             out  3                east   bit i set when pixel i is late
``st_late``             out  1                east   sticky, some pixel left late
``st_fill_error``       out  1                east   sticky, a beat returned an error response
``st_packet_error``     out  1                east   sticky, a command word was refused
``st_late_count``       out  16               east   count of late pixels, saturating at 65,535
``scan_en``             in   1                south  scan shift enable
``test_mode``           in   1                south  test mode, opens the clock gates
``scan_in``             in   ``SCAN_CHAINS``  south  scan chain inputs
``scan_out``            out  ``SCAN_CHAINS``  south  scan chain outputs
======================  ===  ===============  =====  ==========================================================

Chain ``4*i + k`` (k = 0 to 3) is chain k of lane i. Chains ``4*LANES`` and
``4*LANES + 1`` are the top's ``clk`` chains and chain ``4*LANES + 2`` is its
``aclk`` chain. In the RTL the top's own ``scan_out`` bits are tied low and
the lanes' bits come from the lanes, because chains are stitched by the flow.

The AXI4 port has no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or user
signals. They are tied at integration to the values that the fabric expects
for a normal data read.

Raster commands
===============

A command word is taken at each edge at which ``rc_valid`` is high. There is
no ready, and the engine takes all words except while the main domain is in
reset. The opcode is ``rc_data[63:60]`` and the context is
``rc_data[57:56]``. Bits that a command does not use are ignored.

======  ==============  ================================================  ===================================================================
Op      Name            Fields                                            Action
======  ==============  ================================================  ===================================================================
0x1     FRAME_START     ctx                                               starts a frame of ctx (below)
0x2     LINE_START      ctx, y = ``[12:0]``                               sets the current line of ctx
0x3     BEAT            ctx, x = ``[12:0]``                               asks for pixels x, x+1 and x+2 of the current line of ctx
0x4     FRAME_END       ctx                                               ctx enters vertical blanking
0x8     CONFIG          ctx, index = ``[55:48]``, value = ``[31:0]``      writes shadow register index of ctx
0x9     COMMIT          ctx                                               marks the shadow of ctx complete
0xA     STATUS_CLEAR    none                                              clears ``st_late``, ``st_fill_error``, ``st_packet_error``, ``st_late_count``
other   none            none                                              refused
======  ==============  ================================================  ===================================================================

Each of the four contexts serves one 4K output, and one context serves an 8K
output. A context holds an active and a shadow copy of the register map, a
pending-commit bit, a valid bit, a frame bit, a blanking bit and its current
line. Reset puts each context in blanking with valid, pending and frame bit
clear, current line 0 and both copies of all registers zero.

The rules for packets and frames are these:

- CONFIG writes the shadow copy. COMMIT sets the pending bit. Both are
  accepted only while their context is in blanking.
- FRAME_START of a context with the pending bit set copies the shadow to the
  active copy, sets valid and clears pending. In all cases it then inverts
  the frame bit and takes the context out of blanking. It keeps the current
  line. The new configuration
  therefore applies from the first BEAT of the frame, and a frame cannot see
  a mixture of two configurations.
- A COMMIT with no CONFIG before it commits the shadow as it stands.
- A CONFIG that follows a COMMIT in the same blanking is part of the
  configuration that the next FRAME_START applies.
- A BEAT of a context in blanking is processed like any other, with the
  active configuration.
- FRAME_END of a context already in blanking has no effect.

A refused word is ignored and sets ``st_packet_error``. These words are
refused:

- an opcode that the table does not list,
- CONFIG or COMMIT for a context that is not in blanking,
- CONFIG with an index that the register map does not list.

Register map
============

The registers are written by CONFIG and cannot be read. Each context has its
own copy of each register. Bits outside the listed fields are ignored.

============  =================  ====================================================================================
Index         Name               Format
============  =================  ====================================================================================
0x00..0x08    m00 .. m22         signed 32 bits, the matrix in row-major order (m00 m01 m02 m10 m11 m12 m20 m21 m22).
                                 Rows 0 and 1 (u and v numerators) are Q15.16, row 2 (w) is Q1.30.
0x10          size               ``[9:0]`` tiles_w0, ``[25:16]`` tiles_h0, the level-0 size in tiles of 16 x 8 texels,
                                 so W0 = 16 tiles_w0 and H0 = 8 tiles_h0 texels. A field of 0 is taken
                                 as 1 tile.
0x11          lod                ``[3:0]`` levels (1 to 8, 0 is taken as 1 and above 8 as 8),
                                 ``[15:8]`` bias (signed Q3.4)
0x20..0x27    base0 .. base7     ``[30:0]`` is byte address ``[39:9]`` of level k (512-byte aligned)
============  =================  ====================================================================================

Frame store
===========

A texel is 32 bits, little-endian in memory: ``[7:0]`` Y', ``[15:8]`` Cb,
``[23:16]`` Cr and ``[31:24]`` key. Level k of the pyramid is Wk x Hk texels,
with Wk = W0 >> k and Hk = H0 >> k, each at least 1. It is stored as tiles of
16 x 8 texels, 512 contiguous bytes a tile, row by row, and the tiles of a
level lie in tile-row-major order from its base. Texel (c, r) of level k is at
byte address::

    base_k*512 + ((r >> 3)*stride_k + (c >> 4))*512 + (r & 7)*64 + (c & 15)*4
    stride_k = (Wk + 15) >> 4

The address wraps modulo 2^40.

A texel row of a tile is 64 bytes, two beats. Beat b of a burst holds row
``first_row + (b >> 1)`` and, within it, texels ``8*(b & 1)`` to
``8*(b & 1) + 7``, the lowest address in ``rdata[31:0]``. A burst of rows r
and r+1 of one tile is 128 bytes (``arlen`` = 3), and a single row is 64
bytes (``arlen`` = 1). No burst leaves its tile, so none crosses a 4 KB
boundary.

Pixels
======

A beat on ``px_data`` carries three pixels of 64 bits, pixel i at
``[64i+63:64i]`` for output x + i. Each component is unsigned Q8.8:
``[15:0]`` Y', ``[31:16]`` Cb, ``[47:32]`` Cr and ``[63:48]`` key.

A pixel is one of three kinds:

- A source pixel is filtered from the pyramid as given below, with its
  ``px_late`` bit clear.
- A no-source pixel is all zeros with its ``px_late`` bit clear. It makes no
  request to the frame store.
- A late pixel is all zeros with its ``px_late`` bit set. A source pixel is
  late when its texel rows are not in the lane when they are read.

Pixel arithmetic
----------------

The reference model and the RTL compute exactly the following. Values are
two's complement integers, ``>>>`` is an arithmetic shift (floor) and ``>>``
a logical shift of an unsigned value. Pixel coordinates are integers, and any
half-pixel offset is carried by the matrix.

Homogeneous vector. For a span of beats of one context whose first pixel is
(x0, y), pixel k of the span (k = 0 to 3 beats - 1) has::

    hu = m00*x0 + m01*y + m02     (Q31.16 in 48 bits, wrapping mod 2^48)
    hv = m10*x0 + m11*y + m12     (Q31.16 in 48 bits, wrapping mod 2^48)
    hw = m20*x0 + m21*y + m22     (Q17.30 in 48 bits, wrapping mod 2^48)
    h_k = h_0 + k*(m00, m10, m20)  (wrapping mod 2^48)

so that h_k = M [x0 + k, y, 1] mod 2^48, whatever the span lengths.

Reciprocal::

    w_ok = (hw >= 2^22) and (hw < 2^31)            w in [2^-8, 2)
    s    = the value in 0..8 with (hw << s) in [2^30, 2^31)
    n    = hw << s                                  31 bits, n[30] = 1
    i    = n[29:22]                                 8 bits
    seed = SEED[i] = floor((floor(2^26 / (513 + 2i)) + 1) / 2)     16 bits, Q0.16
    e    = n[30:13] * seed                          18 x 16 bits, Q1.33, below 2^34
    t    = (2^34 - e) >> 13                         21 bits, Q1.20
    rcp  = ((seed * t) >> 18) + 1                   16 x 21 bits, rcp 19 bits, Q1.18, at most 2^18 + 1

1/w is taken as rcp * 2^s / 2^18. The added 1 puts the result at or above
1/w in the common case, so w = 1 gives rcp = 2^18 exactly and an affine
transform passes the texels through unchanged.

Projection::

    hu34 = hu[33:0] as signed 34 bits     u_ok = hu[47:33] all equal
    hv34 = hv[33:0] as signed 34 bits     v_ok = hv[47:33] all equal
    U = (hu34 * rcp) >>> (26 - s)         u in Q.8
    V = (hv34 * rcp) >>> (26 - s)         v in Q.8
    uv_ok = U and V both in [-2^25, 2^25), then held as 26-bit signed

Derivatives and level of detail::

    ud = U >>> 4,  vd = V >>> 4                           Q.4
    cw0 = m20 >>> 12,  cw1 = m21 >>> 12                   Q1.18, 20-bit signed
    gux = (m00 >>> 6) - ((ud*cw0) >>> 12)                 Q.10
    gvx = (m10 >>> 6) - ((vd*cw0) >>> 12)
    guy = (m01 >>> 6) - ((ud*cw1) >>> 12)
    gvy = (m11 >>> 6) - ((vd*cw1) >>> 12)
    dux = (gux * rcp) >>> (20 - s), and likewise dvx, duy, dvy     Q.8
    rho = max(|dux|, |dvx|, |duy|, |dvy|), saturated to 2^24 - 1

    lambda = -128 when rho = 0, otherwise
             (e - 8)*16 + (((rho << 4) >> e) & 15)
             with e the index of the most significant one of rho (0 to 23)
    lam = lambda + bias                                   Q.4, bias sign-extended
    L = 0, f = 0                when lam <= 0
    L = lam >> 4, f = lam & 15  otherwise
    L = levels - 1, f = 0       when L >= levels - 1

Level L+1 is used only when f is not zero, and then L+1 <= levels - 1.

Footprint at level k, for k = L and for k = L+1 when f is not zero::

    a  = (U >>> k) - 128,  b = (V >>> k) - 128        half a texel back
    tx = a >>> 8,  fu = (a >>> 4) & 15
    ty = b >>> 8,  fv = (b >>> 4) & 15
    c0 = clamp(tx, 0, Wk - 1),  c1 = clamp(tx + 1, 0, Wk - 1)
    r0 = clamp(ty, 0, Hk - 1),  r1 = clamp(ty + 1, 0, Hk - 1)

``inside`` is true when tx + 1 >= 0, tx <= W0 - 1, ty + 1 >= 0 and
ty <= H0 - 1, with tx and ty of level 0 whatever L is.

A pixel is no-source when its context is not valid, or when any of
``w_ok``, ``u_ok``, ``v_ok``, ``uv_ok`` and ``inside`` is false.

Filter. For each level k used and each 8-bit component, with t00 = (c0, r0),
t10 = (c1, r0), t01 = (c0, r1) and t11 = (c1, r1)::

    a   = t00*(16 - fu) + t10*fu
    b   = t01*(16 - fu) + t11*fu
    P_k = a*(16 - fv) + b*fv                          16 bits, Q8.8
    out = (P_L*(16 - f) + P_L1*f + 8) >> 4            16 bits, Q8.8

where the P_L1 term is zero when f is zero. A beat that returns an error
response is written as zero texels, and pixels that read them use the zeros.

Port timing
===========

Command port
------------

``rc_valid`` and ``rc_data`` are sampled at each edge. The port carries at
most one word a cycle, which bounds the input at one BEAT, three pixels, a
cycle. A word is captured at edge n when ``rc_valid`` is high at that edge.
Consecutive BEATs of one context with x rising by 3 are grouped internally
into spans of up to four beats. Gaps, other words, a change of context and
non-contiguous x only shorten the spans and leave the output timing alone.

Pixel port
----------

A BEAT captured at edge n leaves on ``px_valid``, ``px_data`` and
``px_late``, launched by edge n + 384. ``px_valid`` is high for one cycle for
each BEAT and low in all other cycles, and while it is low ``px_data`` and
``px_late`` are zero. The timing does not depend on the frame store, the
configuration or the kind of pixel. A pixel whose texels are not in time
leaves late in its slot, and later ones are not delayed.

Status outputs
--------------

The status outputs are registers on ``clk``. Each follows its cause within a
bounded number of cycles:

- A late pixel sets ``st_late`` and adds one to ``st_late_count`` no later
  than the edge that launches it on ``px_late``.
- A beat with ``rresp[1]`` set sets ``st_fill_error`` when it leaves the
  return path, also when a withdrawal of waiting requests sends it to no lane.
  That is within 16 main cycles of its handshake unless lane credits
  hold it back. Beats discarded after a main reset set nothing.
- A refused word captured at edge n sets ``st_packet_error`` by edge n + 8.
- STATUS_CLEAR captured at edge n clears all four outputs at one edge between
  n + 1 and n + 8.

When a cause and the clear act at the same edge, the cause wins. Its flag is
set and the count holds the late pixels of that edge.

AXI4 read master
----------------

The engine issues one burst for each row request that it does not merge, with
``m_axi_araddr`` the address of the first texel of the first row, ``arlen`` 1
or 3, ``arsize`` 5 and ``arburst`` INCR. At most 127 bursts are outstanding,
and no two outstanding bursts share an ID. An ID is reused only after the
last beat of its burst has been accepted. IDs are taken in no particular
order. The 7-bit ID replaces the 6-bit ID of the architecture plan, because a
line at 8K whose footprints straddle a tile row needs about 100 bursts in
flight (DR-15).

Once ``m_axi_arvalid`` is high it stays high, with the request unchanged,
until ``m_axi_arready`` is sampled high. This holds through a main reset
(DR-18). ``m_axi_rready`` is high whenever the return path has room. Beats of
different IDs may return in any order and interleaved, and the engine routes
each by its ID. A burst must return ``arlen + 1`` beats with ``m_axi_rlast``
on the last. The engine does not check the fabric's protocol.

The engine meets its pixel figures when each burst returns its last beat
within 280 ns of its address handshake and the load stays within the fill
bandwidth envelope of the design specification. Slower returns make late
pixels and never move a pixel in time. Pixels are also late while
``m_axi_arready`` is held low, and within the envelope BEATs captured 1,000
cycles or more after it is high again are exact.

``m_axi_arvalid`` and ``m_axi_rready`` are low whenever ``aresetn`` is low,
without waiting for a clock edge (DR-12).

Command stream rules
====================

The engine needs these properties of the command stream for exact pixels:

- Four 4K outputs share the port in runs of four consecutive BEATs of one
  context (DR-16). Shorter runs give shorter spans, each of which needs its
  own tile windows, and the lanes then run short of their 32 windows.
- Two FRAME_STARTs of one context are at least 304 cycles apart, the reuse
  delay of a tile window. The frame bit repeats every second frame, and the
  engine keeps the configuration of the current frame and of the frame that
  the last FRAME_START ended. With the rule, every row request of frame n is
  addressed or withdrawn before frame n + 2 starts, however long
  ``m_axi_arready`` stays low.
- The pyramid that a frame reads is not rewritten until the fills of that
  frame have returned.
- The transforms stay within the fill bandwidth envelope of the design
  specification. Identity and translation at 8K and one beat a cycle do.

A stream that breaks a rule still gets each beat at exactly n + 384. With
runs shorter than four beats or transforms beyond the envelope, the cost is
late pixels. With two frame starts of one context less than 304 cycles apart,
a row request of frame n can still wait when frame n + 2 starts. It is then
addressed from the configuration of frame n + 2, and pixels of frame n read
texels of that frame's pyramid with ``px_late`` clear.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes miss the same rows (same context, frame bit, level, tile column, first row and row count).
     - Merged while the first request's burst is open and among the 16 bursts allocated last. Open means not yet issued, or issued with no beat at the head of the return path, and not withdrawn. One burst is read and each waiting lane receives its beats. Otherwise a second burst is issued.
   * - One lane misses rows that its own open burst already carries.
     - Not merged, because a burst holds one slot for each lane. A second burst is issued.
   * - Requests overlap without being equal (rows r and r+1 against row r+1 alone).
     - Not merged. Each is read by its own burst.
   * - Several lanes request in one cycle.
     - Taken one a cycle in round-robin order over the lanes. The order of the resulting bursts at the port is free.
   * - A fill write and a texel read meet on one bank in one cycle.
     - The read wins and the write waits in the lane's reorder window. A pixel whose rows are not complete when it is read is late.
   * - A lookup needs a row that is already being filled.
     - No new request. The pixel is exact if the row is complete when it is read, and late otherwise.
   * - A lane has no free tile window, or no free place in its request queue for a lookup.
     - No allocation and no request. The pixel is late.
   * - A merged beat goes to lanes of which one has no credit.
     - The beat waits until every lane that it goes to has a credit, and the fill bus waits with it.
   * - FRAME_START of a context while fills of its earlier frames are outstanding.
     - The fills complete into their windows. Those windows carry the old frame bit, or lose their match bit at the frame start when they carry the new one, so the new frame never hits them. They age out under the reuse rule.
   * - A request of frame n + 1 meets an open burst of frame n - 1 of the same context with the same key.
     - Not merged. FRAME_START of frame n + 1 closes every open burst of that context with the new frame bit, and the closed burst still delivers its beats to the lanes that asked for them (DR-23). The request takes a burst of its own.
   * - Requests wait until some lane has had one waiting in each of 96 consecutive cycles.
     - Withdrawn. ``fill_cancel`` goes to every lane, every waiting request is dropped, and outstanding bursts deliver to no lane but keep their IDs until their last beats. The pixels that waited are late, and later lookups request the rows again, also while a withdrawn burst for them is outstanding. No request waits more than 196 cycles from its lookup to its address.
   * - A request of frame n - 1 reaches the top after FRAME_START of frame n has applied a new configuration.
     - Its burst is addressed from the configuration of frame n - 1, which the top keeps for requests that carry that frame bit.
   * - FRAME_START of a context that is not in blanking.
     - Accepted, as FRAME_END followed by FRAME_START.
   * - CONFIG or COMMIT for a context that is not in blanking.
     - Refused. The word is ignored and ``st_packet_error`` is set.
   * - CONFIG or COMMIT for one context during a frame of another.
     - Accepted. Only the addressed context's state counts.
   * - A status cause and STATUS_CLEAR act at the same edge.
     - The cause sets its flag, and the count holds that edge's late pixels.
   * - A reset of either domain with bursts in flight.
     - See Resets.

Resets
======

``rst_n`` and ``aresetn`` are asynchronous at the pins and synchronized inside
their own domains. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``aresetn`` for at least 16 ``aclk`` cycles. At power-up both are low
together for at least 16 ``aclk`` cycles. No port accepts a transfer while
the logic behind it is in reset.

Main domain alone
-----------------

Let R be the first edge at which ``rst_n`` is sampled low.

- A command captured at an edge at which ``rst_n`` is sampled low is
  ignored, and a BEAT so captured never appears on ``px_*``. A command at the
  first edge at which ``rst_n`` is sampled high is accepted (DR-13).
- A BEAT captured at edge n before R leaves normally when n + 384 < R. When
  R <= n + 384 < R + 32 it either leaves exactly as it would have or does not
  appear. When n + 384 >= R + 32 it does not appear.
- From R + 32 until the first BEAT after the reset leaves, ``px_valid``,
  ``px_data`` and ``px_late`` are zero. The status outputs are zero from
  R + 32 until a new cause.
- All contexts are back in their reset state, and BEATs are no-source pixels
  until a FRAME_START applies a committed configuration.
- An address presented on the AR channel when the reset starts stays there
  until it is accepted. A new address presented up to the second ``aclk``
  edge after edge R + 2 counts as issued before the reset. Bursts issued before the reset are received in full
  with ``m_axi_rready`` high and discarded. No new address is issued until
  such bursts have returned their last beats.
- Source pixels of BEATs after the reset may be late until that drain has
  ended and their own fills have returned.

Fabric domain alone
-------------------

- ``m_axi_arvalid`` and ``m_axi_rready`` are low while ``aresetn`` is low.
  The fabric behind the port is expected to be reset with it, so no beat of an
  earlier burst arrives after ``aresetn`` rises.
- The bursts outstanding at the reset are cancelled. Source pixels that
  waited for its rows are late, and later lookups request the rows again.
  BEATs captured 1,000 cycles or more after ``aresetn`` rises are exact
  again.
- Raster commands, pixel timing, contexts and status continue unaffected.
  The reset alone does not set ``st_fill_error``.
- ``m_axi_arvalid`` rises again no earlier than the second ``aclk`` edge at
  which ``aresetn`` is sampled high.

When both resets are low together, both domains start from reset and no
drain is needed.

Lane ports
==========

The lane ``dve_lane`` is hardened once and placed ``LANES`` times in ``dve``.
Its ports are driven only by the top, but they are specified here because the
lane is signed off alone. Each input is captured by a register at the lane's
edge and each output comes from a register. All ports are on ``clk``.

======================  ===  =====  =====  ===============================================================
Port                    Dir  Width  Edge   Description
======================  ===  =====  =====  ===============================================================
``clk``                 in   1      west   main clock
``rst_n``               in   1      west   reset, already synchronized and pipelined by the top
``span_valid``          in   1      west   a span for this lane
``span_flip``           in   1      west   frame start notice for ``span_ctx``, new bit ``span_frame``
``span_ctx``            in   2      west   context
``span_frame``          in   1      west   frame bit of the span, or the new bit with ``span_flip``
``span_ctx_valid``      in   1      west   context valid, 0 makes all pixels of the span no-source
``span_beats``          in   3      west   beats in the span, 1 to 4
``span_delay``          in   9      west   release delay D
``span_hu``             in   48     west   start vector, u
``span_hv``             in   48     west   start vector, v
``span_hw``             in   48     west   start vector, w
``span_du``             in   32     west   m00, step of u a pixel
``span_dv``             in   32     west   m10, step of v a pixel
``span_dw``             in   32     west   m20, step of w a pixel
``span_eu``             in   32     west   m01, for the derivatives
``span_ev``             in   32     west   m11, for the derivatives
``span_ew``             in   32     west   m21, for the derivatives
``span_tiles_w``        in   10     west   level-0 width in tiles
``span_tiles_h``        in   10     west   level-0 height in tiles
``span_levels``         in   4      west   levels, 1 to 8
``span_bias``           in   8      west   level-of-detail bias, signed Q3.4
``fill_valid``          in   1      west   a fill beat for this lane
``fill_slot``           in   5      west   tile window of the beat
``fill_row``            in   3      west   texel row mod 8
``fill_half``           in   1      west   0 for texels 0 to 7 of the row, 1 for texels 8 to 15
``fill_error``          in   1      west   write zeros instead of the data
``fill_data``           in   256    west   beat data, shared by all lanes
``fill_cancel``         in   1      west   one-cycle pulse, cancels the fills and row requests
``fill_credit``         out  1      west   one pulse for each beat that leaves the reorder window
``miss_valid``          out  1      west   a row request
``miss_ready``          in   1      west   the top can take requests
``miss_slot``           out  5      west   tile window to fill
``miss_ctx``            out  2      west   context
``miss_frame``          out  1      west   frame bit
``miss_level``          out  3      west   pyramid level
``miss_tile_x``         out  10     west   tile column at that level
``miss_row``            out  13     west   first texel row at that level
``miss_two``            out  1      west   rows ``miss_row`` and ``miss_row + 1`` of one tile
``lpx_valid``           out  1      east   a beat of three pixels
``lpx_data``            out  192    east   as ``px_data``
``lpx_late``            out  3      east   as ``px_late``
``scan_en``             in   1      south  scan shift enable
``test_mode``           in   1      south  test mode
``scan_in``             in   4      south  scan chain inputs
``scan_out``            out  4      south  scan chain outputs, tied low in the RTL
======================  ===  =====  =====  ===============================================================

Span bus
--------

The span fields are valid in the cycle in which ``span_valid`` or
``span_flip`` is high. Let edge a be the lane edge that captures
``span_valid``. The lane launches beat j of the span (j = 0 to
``span_beats`` - 1) from its output register at edge a + D + j, with D the
value of ``span_delay``. A span takes 6 ``span_beats`` cycles of the lane, and
the top sends the next span to the same lane no earlier than edge
a + 6 ``span_beats``. The lane completes all beats in time when D >= 350
(``LANE_MIN_DELAY``). With a smaller D it still launches each beat at
a + D + j, as three late pixels when the beat is not complete.

``span_flip`` is a one-cycle message with ``span_valid`` low, sent to all
lanes in the same cycle. It follows all spans of the frame before and
precedes all spans of the new frame of that context. At the notice, each
tile window of ``span_ctx`` whose frame bit equals ``span_frame`` loses its
match bit (DR-17).

Fill bus
--------

A fill beat is delivered to each lane whose ``fill_valid`` is high, with
that lane's ``fill_slot`` and the shared ``fill_row``, ``fill_half``,
``fill_error`` and ``fill_data``. The top holds 8 credits for each lane after
reset, spends one for each beat that it sends to the lane and regains one for
each ``fill_credit`` pulse. The lane pulses ``fill_credit`` for one cycle when
a beat has left its reorder window, written or dropped. The window therefore
holds at most 8 beats.

``fill_cancel`` follows a fabric reset or a withdrawal of the waiting row
requests. The top sends it on the fill bus after
the last beat that it delivers and sends no beat of a cancelled burst after
it. When the lane acts on the pulse, it drops every beat in its reorder
window, and the beat that arrives with the pulse, and returns a credit for
each (DR-21). It empties its row request queue and clears every pending row
except the rows of the request that leaves its miss port in that cycle. The
top cancels or drops every request that the lane sent before that cycle and
keeps that request, which is then filled (DR-20).

Row requests
------------

``miss_valid`` is high for one cycle for each request. The lane raises it
only in a cycle in which its registered copy of ``miss_ready`` is high. The
top lowers ``miss_ready`` while fewer than four places of that lane's miss
buffer are free beyond the four kept for requests in flight. Requests sent
before the lane sees ``miss_ready`` low therefore always find room. A request
names one row, or two rows of one tile (``miss_two``). Rows r and r+1 of one
tile always go as one request.

Lane output
-----------

``lpx_valid`` is high for exactly one cycle for each beat, and
``lpx_data`` and ``lpx_late`` are zero whenever it is low, so the top can
merge the lanes with an OR. At most one lane launches a beat at any edge.
