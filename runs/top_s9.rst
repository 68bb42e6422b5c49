======
top_s9
======

The top (RTL of commit 917c7cf) with the west spine designed from the data
flow (a region per unit, a corridor beside the span fences), global
placement not timing-driven, the chains balanced (26 chains of clk of 3,369
to 3,371 flops and one of aclk of 2,265) with a DLLx1 lock-up latch at every
lane entry and exit, gate clones, a buffer at each clock pin, and setup
repair at global route (flow of commit 4dcde31). Lane views: the routed
``lane_s11e``.

=====================================  ==============================
worst setup at placement (ideal)       -2.84 ps
setup after the tree                   -493.8 ps
clock-gate clones                      1,212
global route overflow                  30 (27 on M6)
=====================================  ==============================

Global route overflow fell from 15,983 (``top_s6``) and 178 (``top_s8b``) to
30, which answers the west spine's congestion at global route. The run's
setup repair at global route had not ended when the session ended, and its
result is lost.

The worst path after the tree runs from a lock-up latch at a lane entry
(``scan_lockup_entry``) into the lane's ``scan_in`` in the functional mode,
with 1,008 ps of setup skew between the spine's latch and the lane's
flops. In the functional mode scan enable is held low, so the path is false
only if the lane's ``scan_in`` reaches nothing but the scan inputs of flops
whose scan enable is ``scan_enable``; no exception is written until that is
shown by a structural check or a bench assertion.

``top_s9`` was not routed.
