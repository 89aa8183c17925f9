=================================
16 Split row lookup, placement
=================================

Run 15 ended at the G1 row lookup of the valid and age-saturated bits. The
row number came out of the request arbitration, which starts at the grant
event register, and then fanned out to the 256-way lookup. In this run
(commit 6bc124b, placed from an empty build directory, 8 threads) the
grant's row and the row that the arbitration picks in a cycle without a
grant are looked up side by side, and the grant picks between the two
results after the G1 register. The SRAM row takes the same late select.
The cache unit bench and all eleven bench runs pass.

Synthesis gave 127,568 cells, 4,695 more than run 15, nearly all of them
the second lookup. Every floorplan check passed: core 282.096 x 176.310 um,
die 289.008 x 180.630 um, 54.05% expected after placement.

================================== ============== ============== ==============
placed, ideal clocks, slow corner  run 14         run 15         run 16
================================== ============== ============== ==============
flow SDC, setup WNS                -107.8 ps      -59.9 ps       -41.1 ps
flow SDC, setup TNS                -14,898.6 ps   -939.4 ps      -1,169.1 ps
flow SDC, hold WNS at FF           +0.4 ps        +0.3 ps        -0.2 ps
func SDC alone, setup WNS                                        -93.2 ps
shift SDC, setup WNS                                             +3,953.1 ps
shift SDC, hold WNS at FF                                        +0.2 ps
================================== ============== ============== ==============

The flow SDC models the scheduled early SRAM clock (80 ps) that the plan
gives the cache read stage. With it the worst slack is -41.1 ps, inside the
goal of -44 ps (5% of the period), and the ten worst endpoints are all in
the extrapolator's G9 stage (the a x y0 products), from -41.1 to -30.1 ps.
The func SDC alone, with no early SRAM clock, ends at the G2 read into the
age subtraction (-93.2 ps), which is the path the offset serves. Shift mode
is clean.

Worst setup slack by unit (flow SDC):

=============== ============ ============
unit            run 15       run 16
=============== ============ ============
cache, G1       -59.9 ps     better than -41.1 ps
extrapolator    -28.8 ps     -41.1 ps (G9)
Stokes          -30.3 ps     -25.6 ps
loop            -1.5 ps      +28.7 ps
write-back      -1.5 ps      +15.5 ps
=============== ============ ============

The ten worst endpoints and the worst path are in
``runs/reports/16-place-timing.txt``, the layout in
``runs/images/placed-16.png``. The margin to the goal is 2.9 ps, and the
extrapolator stages now lie between -41.1 and +70.8 ps.
