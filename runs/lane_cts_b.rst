Lane placed again with room at the channel mouths (cts_b)
=======================================================

The global route of run4 overflowed by 518 (15 passes, placed database), mostly in horizontal layers: in
`u_tags` above the middle of the macro row (its cells up to 54% of each 10 um bin, while the north-east
and south-east corners stayed empty at a placement density of 0.55), and at the edges of the channels,
where nets reach the SRAM pins on M4.

This run places the lane again from the CI run's global placement (the same flow, commit 5250223 with
these changes) with two changes: the placement density falls from 0.55 to 0.50, so that the placer
spreads the cells over the free area instead of packing them to 55% where they are wanted, and a soft
blockage of 4.32 um stands in front of each channel's north and south mouth. The tree step is that of
cts_a::

    [INFO GPL-1005] Routability final weighted congestion: 1.2354      (run4: 1.2642)
    [INFO RSZ-0046] Found 2132 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7909 hold buffers.
    worst slack max 0.1
    worst slack min 10.0

===========================  ==================  ==================  ==================
figure (slow corner)         run4                cts_a                cts_b
===========================  ==================  ==================  ==================
placement density            0.55                0.55 (run4)         0.50, mouths kept
register clock arrival       260 to 606 ps       355 to 442 ps       350 to 467 ps
register skew                345 ps              87 ps               118 ps
setup WNS after repair       -61.6 ps            +0.4 ps             +0.1 ps (flow)
hold WNS after repair        -57.5 ps            +3.1 ps             +9.5 ps
hold buffers                 9,069               8,269               7,909
global route overflow        518 (15 passes)     not run             not finished
===========================  ==================  ==================  ==================

The global route of this database could not be judged in time: a scratch route of 15 passes at 8
threads was still in its second round of passes after 19 minutes and was stopped. The register skew rose
from 87 to 118 ps against cts_a, so neither placement change is kept in the flow until a global route
shows what it gives. The database is kept as cts_b, and the change as a patch beside this record.

In a session of its own (placement parasitics, slow corner) the clock gate enables from the `span_valid`
and `fill_valid` pins miss by 7.2 and 5.6 ps (TNS -13.4 ps); the RTL is to register them.

Not done: the flow's own global-route step with its repair (stopped for time after three of thirty
passes), timing at global route, and the fast corner's arrivals.
