=======
lane_s2
=======

The lane RTL of commit b42fafa through detailed placement, with the flow of
commit 95e22ca (the settings of run ``lane base`` with the checks after global
placement and the designed clock tree step). The lane lost 13,424 cells against that run:
held registers behind enables became clock gates, the filter blends by shifted
selects, and the span and fill input registers lost the two clock gates whose
enables came from input pins.

Result::

    73097 cells synthesized (dve_lane, design hierarchy of synth_stat.txt)
    Design area 18048 um^2 53% utilization.
    tns max 0.00
    worst slack max 35.05
    lane_utilization: core 34091 um2, planned 52.8% (target 53%), now 52.9% (at most 65.4%)
    floorplan_check: lane 263.03 x 132.84 um (1.98:1)
    floorplan_check: 11270 scan flops
    slvt_share: dve_lane 14117 of 73997 cells SLVT (19.1%, limit 25%)

=======================  ==============  ==============
Figure                   lane base       lane_s2
=======================  ==============  ==============
cells synthesized        86,521          73,097
design area              19,115 um2      18,048 um2
worst setup slack        +24.5 ps        +35.1 ps
total negative slack     0               0
SLVT share               17.7%           19.1%
=======================  ==============  ==============

The worst path runs from the reorder window's ``fill_credit`` register to
the ``fill_credit`` output, against the port's output budget. An earlier
placement of the same RTL, with the flow as it stood before commit 95e22ca,
gave -7.2 ps (TNS -10.2 ps) on the ``miss_row`` output. Clocks were ideal and
hold was not judged.
``signoff run signoff/dve_lane.toml --early`` on this database passes all five
of its checks (lock, placement, exceptions, constrained, sdc).
