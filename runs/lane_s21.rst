========
lane_s21
========

``lane_s20``'s floorplan (macro row 5.4 um east of the middle, now set in
the configuration) placed again with the flow of commit dff3c07, in which
the 43 tie cells that hold the lead FIFO's unused write pins are set beside
those pins after global placement (0.1 um outside the macro, moved into
the rows by legalization). 4 threads to the tree, 6 for global route.

=====================================  ==============  ==============
                                       lane_s20        lane_s21
=====================================  ==============  ==============
tie cells set beside their pins       none            43 of 43
setup, hold after the tree repair      +1.1, +5.9 ps   0.0, -0.3 ps
global route overflow (first route)    26              42
setup at global route, start of repair -210.3 ps       -271.5 ps
setup at the global route report       -22.6 ps        -41.8 ps
=====================================  ==============  ==============

The overflow (M4 33, M2 5, M5 4) lies at bank 0's channel mouth
(x 70 to 90 um, y 60 to 90 um) and at the east end of the row, as in
``lane_s20``, with none in the west pocket. Setup repair at global route
ended at +0.2 ps after 69 minutes; the stage's report, after legalization
and the incremental route, reads -41.8 ps (TNS -2.95 ns). The tie cells' distance after
legalization was not measured. Not run: detailed routing, the ECO and
sign-off.
