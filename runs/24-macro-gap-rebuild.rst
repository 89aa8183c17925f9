=======================
24 Macro gap rebuild
=======================

The frozen RTL rebuilt from an empty build folder with the floorplan that
leaves 1.152 um between stacked macros (run 23), 8 threads. Synthesis,
floorplan and placement ran at commit dd693df; the floorplan check and
``signoff --early`` at commit 56e5fd8, whose floorplan check accepts a gap
that holds no row.

Placement
=========

=================== ============ ============ ============ ============
stage               setup WNS    setup TNS    hold WNS     other
=================== ============ ============ ============ ============
placement, run 22   -79.5 ps     -1,504.1 ps  -0.1 ps      51.62% placed
placement, run 24   -27.0 ps     -557.2 ps    +0.5 ps      51.87% placed
=================== ============ ============ ============ ============

The first floorplan check failed 20 items, one for each side of a stacked
macro that faces the 1.152 um gap ("neither flush nor 14 um"), a rule
that keeps short rows out of narrow spaces. The row halo leaves no row in
the gap, so the check now accepts a gap with no row inside it, measured
where the two faces overlap. It then passes every item. On a copy of the
placed database with one row added inside a gap it fails the two faces of
that gap and the shortest-row item (5.400 um).

``signoff run --early`` on the placed database passes lock, placement,
sdc (24 of 24), constrained (19 of 19) and exceptions (3 of 3).

First clock tree (24a)
======================

The tree of commit 56e5fd8 (run 22's set-up with the mux and the clock
gates swapped to SLVT) took 23 minutes and 3.8 GB.

===================== ============ ============ ============
figure                run 22       run 24a      note
===================== ============ ============ ============
setup WNS, before     -333.1 ps    -88.5 ps     repair after the tree
setup WNS, after      -14.2 ps     -8.7 ps
setup TNS, after      -271.6 ps    -26.1 ps
hold WNS, after       +5.1 ps      +6.3 ps
hold buffers          7,800        8,577
latest register       534.6 ps     574.2 ps     placement parasitics
skew                  103.4 ps     151.9 ps     placement parasitics
===================== ============ ============ ============

The last two rows come from ``make measure-clock_tree`` on each tree's
database with parasitics estimated from placement, which read run 22's
tree at 534.6 ps where its SPEF read 430.2 ps. In both trees the latest
registers are Stokes products (``u_stokes.sums.square_*``) under the one
Stokes root gate, 40 ps later in run 24a. Trees rebuilt on run 22's
placement had shown that four copies of the Stokes and loop root gates
take one tree level off those subtrees, so the global route of 24a was
stopped and the tree built again with the copies (commit 39d70d9).

Second clock tree (24b)
=======================

The tree of commit 39d70d9 took 40 minutes; global route with its repair
took 56 minutes and 5.0 GB.

===================== ============ ============ ============
figure                run 24a      run 24b      note
===================== ============ ============ ============
setup WNS, before     -88.5 ps     -83.1 ps     repair after the tree
setup WNS, after      -8.7 ps      -24.2 ps
setup TNS, after      -26.1 ps     -49.5 ps
hold WNS, after       +6.3 ps      +5.2 ps
hold buffers          8,577        7,668
mean register arrival 396.4 ps     377.6 ps     flow's figure
latest register       574.2 ps     515.3 ps     placement parasitics
skew                  151.9 ps     133.1 ps     placement parasitics
===================== ============ ============ ============

The copies took 59 ps off the latest register and 19 ps off the mean,
and the tree has 1,215 SLVT cells against 1,476. The latest registers are
still Stokes registers (``u_stokes.sums.beat_q``), so the Stokes subtrees
stay the deepest. Insertion and skew both stay open; judged on the SPEF
they read lower (run 22: 534.6 ps here, 430.2 ps on its SPEF).

Global route (flow's figures):

::

    pst route: before repair  slow setup WNS -41.2 ps  TNS -5251.6 ps  hold WNS  10.8 ps
    pst route: before repair  fast setup WNS 279.2 ps                   hold WNS  -7.8 ps
    pst route: after repair   slow setup WNS -20.4 ps  TNS  -604.0 ps  hold WNS  16.3 ps
    pst route: after repair   fast setup WNS 298.1 ps                   hold WNS   9.3 ps

    Layer  Resource  Demand   Usage   Overflow
    M2     764356    311133   40.71%  0
    M3     1171711   388493   33.16%  0
    M7     894880    34021     3.80%  0
    Total  6120690   1292012  21.11%  0

Not done
========

Detailed route, the ECO, fill, extraction and sign-off have not run on
this run. The global-route database is the start of the next route.
