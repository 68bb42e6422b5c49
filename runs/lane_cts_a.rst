Lane clock tree: designed tree on the run4 placement (cts_a)
==========================================================

The earlier tree (run4) was the stock one: BUFx24 buffers, clock wires at the platform's 51 ohm/um, and
the ten SRAMs together with the 38 clock gates on a macro tree of their own. Registers arrived between
260 and 606 ps, 345 ps apart, and hold repair took 9,069 buffers, most of them at the SRAM inputs in
the channels.

This run starts from the same placement (run4, lane RTL of commit 5250223) and changes only the tree
step. The clock wires are estimated at M5's resistance (`set_wire_rc -clock -layer M5`). The tree is
built of BUFx12f with `-balance_levels`, so the gated branches get as many levels as the free ones. The
SRAM clock pins are taken off the clock net before the tree is built, and each is then hung on the
nearest leaf buffer of the ungated register tree. The SDC is read again after the tree, and repair runs
with a 10 ps hold margin at the slow and the fast corner::

    [INFO CTS-0011]  Clock net "clk" for macros has 38 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 6591 sinks.
    post_cts: u_lead/u_ram/u_low/u_macro/clk on clkbuf_leaf_52_clk_regs, 2.6 um away
    [INFO RSZ-0046] Found 2331 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8269 hold buffers.
    worst slack max 0.4
    worst slack min 10.0

The registers now arrive between 355 and 442 ps at the slow corner (87 ps), and the SRAMs between 402
and 414 ps, inside that range. `report_clock_skew` still gives 236 ps, because it counts the clock
gates' own clock pins, which sit on the early macro tree, against the registers.

Hold repair still takes about as many buffers. The SRAMs are no longer the cause. The violations sit at
the lane's edge registers (`fill_data_q`, `span_*_q`), whose inputs have a minimum delay of 0 at the
mean clock arrival, so every edge register clocked later than the mean needs delay, and at the scan
inputs of chain neighbours on different branches (`u_front/u_derivatives/weighted_x_low[10]/SI`,
-58 ps before repair).

===========================  ==================  ==================
figure (slow corner)         run4 (stock tree)   cts_a
===========================  ==================  ==================
register clock arrival       260 to 606 ps       355 to 442 ps
register skew                345 ps              87 ps
SRAM clock arrival           macro tree          402 to 414 ps
setup WNS after repair       -61.6 ps            +0.4 ps
hold WNS after repair        -57.5 ps            +3.1 ps
hold buffers                 9,069               8,269
global route overflow        518 (15 passes)     not finished
===========================  ==================  ==================

The setup miss of run4 at `u_fill_gate/u_icg/ENA` (from the `fill_valid` pin) is met here by 15 ps, only
because the clock gate's own clock now arrives early. The RTL is to register that enable.

A scratch global route of this database (30 passes, one thread) was stopped after 15 passes.

Not checked: the fast corner's register arrivals, and the timing after global route of this database.
