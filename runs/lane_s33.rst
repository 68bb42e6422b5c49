========
lane_s33
========

The lane of commit 00f4420, whose tags open the window of a walk up the
source rows upward, built by ``make lane-final FLOW_VARIANT=s33 THREADS=8``
from an empty build on a new machine (the databases of ``lane_s30h`` and its
ECOs were not on it). The recipe is the one that ``make`` gives: the flow's
route at the 15% layer derate with hold repaired at global route, then the
hold ECO of ``flow/eco_hold.tcl`` (variant ``s33_hold``) and the threshold
swaps of ``flow/eco_vt.tcl`` (``s33_eco``). ``lane_s30h_eco4_vt`` had a
second ECO and hand-made steps that the recipe does not hold
(``lane_s32.rst``).

Before the route
================

=====================  ==========  ==============
Step                   Minutes     Peak memory
=====================  ==========  ==============
synthesis              2.7         0.4 GB
floorplan              1.3         0.9 GB
global placement       5.2         1.7 GB
repair after placing   2.2         1.2 GB
detailed placement     3.8         2.3 GB
clock tree             5.0         2.0 GB
global route           41.0        3.4 GB
=====================  ==========  ==============

Global route left 3 overflowing M4 edges (37.8% of the tracks used, M2
54.0% the most). Its repair ended at setup -15.8 ps (TNS -240.6 ps), and
the report counts 97 hold endpoints.

``make check-module-equiv FLOW_VARIANT=s33`` passes on the synthesized
netlist: the six checked modules, ``dve_lane_tags`` among them, are
equivalent to the RTL (6 minutes 41 seconds on two threads).

Detailed route
==============

The flow's route took 110 minutes on eight threads at 32.2 GB, beside
runs of the top. It went from 44,908 violations after the first iteration
to 30 after the 14th and 8 at the end:

- four at the west edge of the lead FIFO's low macro (x 26.1 um, M2 and
  M4), where ``lane_s30h_eco4_vt`` kept its two
- four at the east edge of bank 3's high macro (x 247.3 um, M2 to M4), on
  ``bank_data[253]`` and ``bank_data[255]`` and nets of the read and
  window units

The finish report (7.7 minutes) gives setup -89.6 ps (TNS -9.03 ns, 450 endpoints) and
140 hold endpoints, before the ECO.

The hold ECO sized up 96 drivers for slew in three rounds (61 pins stayed
over 290 ps) and found 245 hold endpoints to repair. Its detailed route routes the whole lane again: it went from 45,623 violations
after the first iteration to 118 after the ninth, 105 minutes in, and was
stopped there with the session. The ECO's variant therefore has no final
database, no threshold swaps and no sign-off.
