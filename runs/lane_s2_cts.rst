=====================
lane_s2, clock tree
=====================

The designed clock tree of the flow at commit 95e22ca (BUFx12f, clock wires
at M5's resistance, levels balanced, SRAM clock pins hung on the register
tree after CTS), then the SDC read again and repair at the slow and fast
corners with a 10 ps hold margin, on the ``lane_s2`` placement. A trial:
clocks are propagated, wires are placement estimates.

Result::

    [INFO CTS-0011]  Clock net "clk" for macros has 142 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4555 sinks.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 530 hold buffers.
      480.4 source latency span_beats_q[2]$_DFFE_PP_/CLK ^
     -260.7 target latency u_front/g_matrix[0].u_matrix_gate/u_icg/CLK ^
    worst slack max 1.8
    worst slack min -36.3

Setup is met. Hold misses by 36.3 ps (TNS -6,582 ps) from registers behind
the front's matrix clock gates into ``u_front/weight_x_6``, and repair stopped
with 530 buffers. The 142 clock gates sit on their own early tree, about
220 ps ahead of the registers, so registers behind a gate are clocked early
against the free registers that they feed. The run cts_a record describes
the same split on the earlier RTL. Balancing the gated branches against the
register tree is the next change to the tree step.

Global routing of this database (M2 to M5, the platform's 0.25 adjustment on
every layer) ran for about 105 minutes on four threads through three rounds of
30 overflow iterations, disabling the non-default rules of clock nets to
reduce congestion, and was stopped without converging. The routing
adjustments and the congestion at the macro row's channels are still to be
worked out.
