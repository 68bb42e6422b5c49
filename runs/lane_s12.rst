========
lane_s12
========

The netlist of ``lane_s11`` (lane RTL of commit 917c7cf) with three changes
to the flow, each aimed at a miss of the sign-off run of ``lane_s11e``:

- The pins stay where ``lane_s11e`` has them (``flow/dve_lane/pin_positions.tcl``).
- Every register at a west or east pin, with its port buffer and any gate
  between, is set down beside its pin before global placement and held there
  while the rest is placed (``flow/dve_lane/edge_registers.tcl``). In
  ``lane_s11e`` the fill-data registers were up to 206 um from their pins
  and the input paths missed setup by 92.9 ps with 0.58 ns edges.
- Every clock gate with more than 16 registers is cloned before the tree,
  one ICGx3 for each group of 16 nearby registers, placed among them
  (``flow/gate_clone.tcl``). In ``lane_s11e`` a window entry's 265 registers
  hung on one gate with a tree of its own three levels deep, and were clocked
  about 150 ps after the fill-data registers that feed them.

Placement
=========

A first try drew the port cells into regions along the core's west and east
edges. The global placer gave both regions a negative target density
(``Automatically adjusting to uniform density -0.1700``), their cells never
moved (overflow 1.3591 at every iteration), and placement stopped with
GPL-0307. The cells are now set down directly by their pins and held
(``FIRM``) during global placement, then freed for repair and legalization.

=====================================  ==============  ==============
                                       ``lane_s11``    ``lane_s12``
=====================================  ==============  ==============
port registers, mean distance to pin   27.5 um         3.9 um
port registers, farthest               205.9 um        7.9 um
port registers over 20 um              425             0
worst setup at placement (ideal)       +50.4 ps        +55.6 ps
=====================================  ==============  ==============

Clock tree
==========

93 gates with more than 16 registers became 458 clones. After the tree the
gated registers' mean arrival is within 8 ps of the free registers' at both
corners (placement parasitics, M5 clock wires)::

    FF  gated 6,715 registers mean 231.5 ps, free 4,555 mean 223.9 ps, fill_data_q mean 231.5 ps, port reference 228.3 ps
    SS  gated mean 388.4 ps, free mean 382.3 ps, fill_data_q mean 390.7 ps, port reference 387.8 ps

Hold repair after the tree still found 2,774 endpoints, now mostly the input
ports into the port registers. Their inputs have a minimum delay of 0 ps
from the mean clock arrival, and at the fast corner the 5% derates on each
side of a 230 ps tree, without common-path credit between the port's
reference pin and the capture path, ask for about 40 ps on every input::

    input external delay at the reference pin (early)   196.7 ps
    fill_data_q[48] clock (late)                         238.7 ps

The lead FIFO's clock pins lie 28 to 39 um from the nearest register leaf,
and one level up the tree they were clocked 50 ps after the registers
(setup skew 211.6 ps against the lead ram). They now hang one level higher
(``DVE_MACRO_TAP``).

Global route
============

Packed solid up to 6 um from the edge, the port cells and the hold cells
beside them raised the local utilization to 70 to 94% along the west edge
and over 100% at the pixel pins, and global routing left 509 overflows
(23 in ``lane_s11``), 448 of them horizontal within 12 um of the west edge
between y 0 and 40 um::

    M2    63.43%    292
    M4    50.96%    199
    Total 45.40%    509

The port cells are now set down at half density up to 12 um deep (run
``lane_s13``). ``lane_s12`` was not routed in detail.
