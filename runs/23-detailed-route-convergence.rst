===============================
23 Detailed route convergence
===============================

Run 22 stopped detailed routing after its first iteration. This run let
the router go on from run 22's global route (``make route`` at commit
14e6df8, whose flow equals run 22's from global route on), 8 threads, to
see whether the route converges and what it leaves.

It converged to 10 violations in five iterations and then held there.
Each later "stubborn tiles" iteration took 7 to 11 minutes for no gain,
and the router's schedule runs to iteration 64, so the run was stopped
during iteration 11, before it wrote a database.

========================== ============ ============ =============
iteration                  violations   time         peak memory
========================== ============ ============ =============
pin access                 --           9 min 35 s   2.0 GB
0, optimization            32,287       45 min 13 s  39.5 GB
1, optimization            3,723        61 min 24 s  42.1 GB
2, optimization            2,447        27 min 24 s  42.1 GB
3, optimization            69           11 min 30 s  42.1 GB
4 to 6, guide tiles        13, 12, 12   under 1 min  42.1 GB
7, stubborn tiles          10           10 min 44 s  42.1 GB
8, guide tiles             10           42 s
9, stubborn tiles          10           6 min 35 s
10, guide tiles            10           44 s
========================== ============ ============ =============

After iteration 10 the route had 740,925 um of wire and 1,366,218 vias,
and every remaining violation was an M4 spacing violation at a macro:

::

    violation type: Metal Spacing
        srcs: inst:u_cache.g_bank\[0\].u_d.u_macro net:u_cache.g_bank\[0\].u_u.read_data\[0\]
        bbox = (185.8780, 44.1600) - (185.9020, 44.2080) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_tbuf.g_bank\[0\].u_sram.u_macro net:u_tbuf.g_bank\[1\].u_sram.read_data\[0\]
        bbox = (40.1860, 91.6800) - (40.2100, 91.7280) on Layer M4

Cause
=====

The floorplan stacked each cache bank's D, U and TQ macros, and the
buffer's two macros of each column, edge to edge. A macro's lowest output
pin, ``rd_out[0]``, lies 0.048 um above its bottom edge (both kit macros),
while the macro below has an obstruction on M4 up to its top edge. The
wire that reaches the pin can't keep the M4 spacing from that obstruction,
so the 8 cache stacks and 2 buffer stacks each left one violation that no
rerouting can clear.

Fix
===

``flow/macros.tcl`` now leaves 1.152 um (24 M4 tracks) between stacked
macros. The row halo of 0.54 um on each side leaves no row inside the gap.
The cache columns grow to 128.304 um and the buffer columns to 85.152 um;
every strip beside the macros stays over 14 um. The next run is built
from the floorplan on with it.

Not done
========

No database was written, so no ECO, fill, extraction or sign-off ran on
this route. The timing ECO stage (``flow/eco.tcl``) was written for the
converged route and has not run on one.
