========
lane_s14
========

``lane_s13``'s netlist and flow (commit 8059db4) with two changes taken from
``lane_s13``'s global route and tree:

- The macro channels' soft blockages reach 5.4 um below the row
  (``DVE_MACRO_MOUTH``), since ``lane_s13``'s overflow sat at the channels'
  mouths.
- A BUFx16f beside the clock pin drives the wire to the tree's roots
  (``DVE_CLOCK_PIN_BUFFER``). In ``lane_s12`` the clock port drove 55 fF
  with a 369 ps edge and 157 ps of delay at the slow corner.

Repair at the tree and at global route may now size scan flops up
(``DVE_SIZE_CELLS``).

=====================================  ==============  ==============
                                       ``lane_s13``    ``lane_s14``
=====================================  ==============  ==============
worst setup at placement (ideal)       +53.0 ps        +68.7 ps
setup after the tree's repair          +0.8 ps         +0.3 ps
hold after the tree's repair           -29.0 ps        -22.5 ps
global route overflow                  55              17
setup at global route, before repair   -380.4 ps       -296.7 ps
setup endpoints before repair          2,176           1,228
setup at global route, after repair    -90.4 ps        -156.3 ps
TNS at global route, after repair      -12.4 ns        -1.8 ns
global route step                      82 min          70 min
=====================================  ==============  ==============

Overflow per layer::

    M2    61.96%     2
    M3    46.23%     2
    M4    51.12%    10
    M5    19.39%     3
    Total 44.81%    17

The worst path after repair runs from the reorder window's grant into bank
1's write data, ``wd_in[45]``, with a 647 ps edge at the pin. Its last
buffer, a hold cell and the window's multiplexer for that bit stand at x 7
to 13 um, y 116 um, west of the macro row, 113 um from the pin at x 126 um.
With the fill-data registers held at the west edge, the global placer drew
the window's entries and their bank-write multiplexers towards them, so the
write data now crosses the lane after the window rather than before it. The
next run holds the window in a band under the bank pairs during global
placement (``lane_s15``).

``lane_s14`` was not routed in detail: one detailed route fits in memory at
a time, and ``lane_s13``'s was running.
