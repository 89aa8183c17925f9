===============================
14 Valid-bit gating, placement
===============================

This run placed commit dea3381 from an empty build directory (8 threads),
to check the grouped valid and age-saturated bits, whose write decode now
drives 64 clock-gate enables. Synthesis gave 121,099 cells. Every floorplan
check passed: core 279.072 x 174.420 um, 53.93% placed.

================================= ============== ===============
placed, flow SDC, ideal clocks    run 12         run 14
================================= ============== ===============
setup WNS, slow corner            -43.8 ps       -107.8 ps
setup TNS, slow corner            -1,837.2 ps    -14,898.6 ps
hold WNS, fast corner             +0.2 ps        +0.4 ps
================================= ============== ===============

None of the ten worst endpoints is a clock-gate enable or a valid bit. All
but one lie in the extrapolator: G5 to G6 (-107.8 ps) and G7 to G8 (-99.1
ps). In run 12 the worst G6 endpoint was at -30.0 ps and no G8 endpoint was
among the ten worst (all better than -27.7 ps), and run 11 found these
stages to swing by 50 to 110 ps from one placement to the next. The stage goal of -44
ps is therefore met by run 12 and missed by run 14, with changes that do
not touch those stages. These two stages, whose adders synthesize as ripple
chains of majority cells, need restructuring before the goal holds from one
placement to the next. The worst endpoints and path are in
``runs/reports/14-place-timing.txt``.

Not done: the idle power measurement on this netlist, and the clock tree.
