====================================
18 Clock tree and global route
====================================

This run continued run 16's placement (commit 6bc124b) with the flow of
commit 621b6dc and the global-route hooks, 8 threads.

Clock tree and repair (25 minutes, placement parasitics, slow corner):

============================== ================ ================
                               before repair    after repair
============================== ================ ================
setup WNS                      -103.1 ps        -0.8 ps
setup TNS                      -9,424.6 ps      -2.6 ps
hold WNS                       -179.2 ps        +8.4 ps
============================== ================ ================

Repair inserted 8,139 hold buffers and resized 355 cells. The flow's own
estimate (clock wires on M5) put the cache SRAM clocks 74 to 113 ps and the
buffer SRAM clocks 87 to 98 ps ahead of the mean register arrival of
405.5 ps. The project's measurements on this database (platform clock
wire resistance, no SPEF):

============================== ============ =====================
figure                         limit        run 18, after the tree
============================== ============ =====================
utilization                    54% +/- 1    55.94%
insertion delay                350 ps       551.7 ps
skew                           80 ps        131.6 ps
cache SRAM offsets             +/-150 ps    -160.0 to -102.8 ps
hold-buffer area               10%          3.34%
SLVT share                     28% of cells 6.35%
============================== ============ =====================

The cache read into the age subtraction has +5.9 ps with the offsets and
-149.2 ps with the SRAMs at the mean arrival. Two cache SRAMs of bank 2 lie
beyond -150 ps by the script. The script stops on the buffer SRAM row (no
propagated arrival found), so that row is not measured. The idle power
measurement did not run: Verilator 5.046 stops with an internal error
(V3Localize) on this netlist, and a build without that step crashed.

Global route (clock nets on M5 to M7, M2 and M3 adjusted by 0.50 and
0.40) had no overflow, 22.7% of resources, M2 44.5%, M3 38.3%. Twice from
the same database it gave the same slack on global-route parasitics before
repair: setup -218.9 ps (TNS -91.8 ns) at the slow corner, hold -175.7 ps
at the fast corner. The worst setup path (extrapolator G6 to G7) shows
two causes. Its launch and capture registers hang on different copies of
the cache root gate, and on routed clock nets the launch arrives 84 ps
after the capture. Its data path has three long nets (177, 76 and 121 ps
in single cells) that the placement estimate put at a third of that. The
worst hold misses are scan inputs and loop coefficient registers.

The bounded repair at global route was still running after two hours
(setup -131.8 ps, 1,081 buffers) when the run ended. No detailed route,
GDS or signoff run was made.
