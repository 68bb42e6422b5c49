CI with the flow beside the test
================================

The last CI ran its steps one after another: the test command (about 25 minutes on eight threads), the
lane's flow through detailed placement (about 45 minutes), the lane's views, the top's synthesis against
them, both early sign-off runs and the floorplan check. It took 64 minutes.

CI now stops the lane at global placement, where the checks that CI owes are made (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies). The flow runs beside the
test, with a quarter of the cores (at least two) and the test the rest, both passed down explicitly. The
top's netlist no longer waits for the lane's placed views: its synthesis takes `dve_lane` as a Liberty
black box, and a timing view written from the lane's floorplan serves for that. The flow's makefile is
now always run serially, because under a parallel make it stopped on `2_1_floorplan.sdc`, a side file
with no rule of its own::

    make[2]: *** No rule to make target '.../dve_lane/base/2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

The checks that used to run after detailed placement now also run after global placement. Cell legality
and the grid's reach into each standard cell wait for detailed placement, and the floorplan check holds
the rows out of the macro keep-outs until the cells are legal.

Run on a clean clone with eight cores (`taskset`, `nproc` = 8), commit 5250223 with the flow changes::

    ci: 8 cores, 6 for the test and 2 for the flow
    OPEN  mutants      1 of 2 items passed, 1330 s
    placed: 10 macros legal
    supply: every supply pin connected, VDD and VSS grids whole
    constraints: .../flow/sdc/dve_lane.sdc read without warnings, check_setup clean
    SIGNOFF PARTIAL dve (not signed off): 4 passed; not applicable: placement
    floorplan_check: PASS
    SIGNOFF PARTIAL dve_lane (not signed off): 5 passed
    real    37m51.514s

==============================  ============  ============
step                            before        after
==============================  ============  ============
CI, wall time                   64 min        37 min 52 s
test (lock, design, bench,      25 min,       about 24 min,
mutants)                        8 threads     6 threads
lane flow                       to detailed   to global placement,
                                placement     31 min on 2 threads
lane synthesis                  7 min         7 min 49 s
lane global placement           13 to 16 min  15 min 42 s
top netlist and early check     after the     beside the lane,
                                lane's views  done 26 min in
early check, placed lane        after DP      6 min 30 s after GP
==============================  ============  ============

The critical path is now the lane's own flow: synthesis (8 minutes), floorplan (4), global placement
(18 with the first pass that places the chains) and the early check (6.5). The 20 minutes aimed at are
not reached on eight cores; the test alone takes about 24 minutes on six threads. On a larger machine the
test shrinks with its share of the cores, while the lane's placement does not.

Each check was run on a bad input after the change, on the globally placed lane of run4:

================================================  ==========================================
bad input                                         result
================================================  ==========================================
macro moved 5 um onto its neighbour               placed: 1 illegal macros
a buffer's VDD on a loose net                     supply: 1 supply pins are unconnected
a false path from a port that does not exist      constraints: 2 warnings while reading
pixel output delays removed                       There are 196 output ports missing set_output_delay
lead macro moved 2.16 um north                    floorplan_check: MISS row ... inside the keep-out
================================================  ==========================================

Not checked: the time on a machine with more cores, and a rerun for repeatability of the placement.
