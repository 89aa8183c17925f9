=============================================
15 Extrapolator G5 and the ABC delay target
=============================================

Run 14 missed the placement goal in the extrapolator's G5 and G7 stages.
The worst G5 path spent 230 ps buffering the two low drift-scale bits,
which select the fine shift of all four parts (156 loads) ahead of the
19-bit add and the clamp. The worst G7 path carried the 30-bit norm add as
a chain of 16 AO and OA cells. ABC maps each cut for the best delay and
then recovers area on every path up to the delay of the slowest path in the
whole design, so an adder that could map in ten levels is relaxed to that
bound.

Two changes went into this run (commit 3fbab1a, placed from an empty
build directory, 8 threads):

- G5 computes the add and clamp for each of the four fine shifts and
  selects the result with the low scale bits, so their fanout is buffered
  while the sums settle. The arithmetic is unchanged: the cache unit bench
  (40,000 random entries over all 16 scales) and all eleven bench runs pass.
- Synthesis gives every ABC mapping round a delay constraint of 580 ps,
  which is the period less clock-to-output, setup and uncertainty, and
  about 100 ps for wires and placement buffers.

================================== ============== ===============
placed, flow SDC, ideal clocks     run 14         run 15
================================== ============== ===============
cells after synthesis              121,099        122,873
setup WNS, slow corner             -107.8 ps      -59.9 ps
setup TNS, slow corner             -14,898.6 ps   -939.4 ps
hold WNS, fast corner              +0.4 ps        +0.3 ps
================================== ============== ===============

Worst setup slack by stage of the extrapolator, slow corner:

======== ============ ============
stage    run 14       run 15
======== ============ ============
G4       +24.3 ps     +65.5 ps
G5       -6.1 ps      +33.4 ps
G6       -107.8 ps    -12.8 ps
G7       +7.3 ps      -28.8 ps
G8       -99.1 ps     -5.3 ps
G9       -27.1 ps     -21.7 ps
G10      -24.3 ps     +40.5 ps
G11      +47.1 ps     +76.9 ps
output   -58.3 ps     +13.1 ps
======== ============ ============

The worst path of run 15 is the G1 row lookup of the valid and
age-saturated bits (-59.9 ps). It starts at the grant event register,
passes the request arbitration, and only then fans the row number out to
the 256-way lookup through four buffer levels. Run 16 addresses it.
Placement of this run was 53.95% of the core, and every floorplan check
passed.
