========
top_s2c
========

The top RTL of commit 91ee8d6 (the netlist of run ``top_s2b``) through
detailed placement with a wider outline: ``DVE_ASPECT`` 2.7 instead of 3.0,
which widens the west spine from 21.2 to 50.7 um. Lanes from ``lane_s2``.

Result::

    top outline: 6 lanes of 263.03 x 132.84 um, spines 50.71 and 8.10 um, core 321.84 x 851.04 um (1:2.64)
    top outline: own cells 12918 um2 west and 382 um2 east, 21% of the spines and channels
    Design area 223657 um^2 82% utilization.
    tns max -86.44
    worst slack max -86.44
    floorplan_check: block 324.00 x 853.20 um (1:2.63)
    slvt_share: dve 7786 of 81655 cells SLVT (9.5%, limit 25%)

===============================  ==============  ==============
Figure                           top_s2b         top_s2c
===============================  ==============  ==============
west spine                       21.2 um         50.7 um
worst setup slack                -441.9 ps       -86.4 ps
total negative slack             -38,119 ps      -86.4 ps
violating endpoints              over 500        1
===============================  ==============  ==============

With room in the spine, line setup's trees and the fill arbiter's logic
cluster, and every register-to-register path of the top meets timing. The one
endpoint left is ``scan_out[26]``, the tail of the fabric clock's chain: a
return FIFO word in the middle of the west spine drives the pin at the south
edge, against an output delay of half the ``aclk`` period (500 ps).

The SDC of this run gave the chain pins half the period in every mode. Since
the chains carry nothing in the functional modes, their pins now take the
block's general port budget of 450 ps there, as the AXI4 pins do, and keep
half the period in ``shift``. This database, timed again in OpenROAD with the
SDC of the commit that made that change (same parasitics estimate, flow
mode)::

    worst slack max -36.44
    tns max -36.44
       -36.4  1  u_return_fifo/g_entry[7].word[94] -> scan_out[26]

The placement itself was made against the tighter budget on that one path.
Clocks are ideal and hold was not judged.
