============================
22 Frozen outline pass
============================

The first pass on the frozen outline (666 rows, core 287.712 x 179.820 um),
from an empty build folder, 8 threads. Synthesis, floorplan and placement
ran at commit 91ccd0c, the tree and global route at commit b5a3c3f, whose
constraints before the tree are the same (run 21). Three changes against
run 19 meet its sign-off misses:

- Synthesis maps register arrays to flops ahead of the memory passes.
  Before, the memory passes joined the words of each unpacked array and
  dropped constant bit lanes, so a flop such as
  ``u_stokes.sums.cross_ii[0][45]`` paired with the wrong RTL register and
  ``signoff`` rtl read 646 registers as different. The netlist now has
  128,693 cells (25,536.9 um2), 1,125 more than run 16.
- The flow constraints time ``rst_n`` against ``clk_scan`` with 0 ps of
  outside delay, so that repair meets its removal check at the reset
  synchronisers, which shift mode times.
- Each ``scan_out`` port is driven by a buffer placed at its pin, and the
  global-route repair of slew and capacitance keeps 20% margins.

Stage results (flow's own figures, SS for setup and FF for hold):

======================== ============ ============ ============ ============
stage                    setup WNS    setup TNS    hold WNS     other
======================== ============ ============ ============ ============
placement                -79.5 ps     -1,504.1 ps  -0.1 ps      51.62% placed
tree, before repair      -333.1 ps    -340,076 ps  -179.7 ps    mean register arrival 402.8 ps
tree, after repair       -14.2 ps     -271.6 ps    +5.1 ps      7,800 hold buffers
global route, before     -40.6 ps     -5,223.8 ps  -7.3 ps      20.99% used, no overflow
global route, after      -19.7 ps     -361.7 ps    +9.1 ps      357 slew buffers, 521 hold buffers
======================== ============ ============ ============ ============

The worst path before the tree repair was a clock-gate enable (``ENA``),
which ten iterations of resizing fixed. The tree's hold repair met 4,085
endpoints, the worst a ``clk_scan`` capture path into
``u_grant.u_write_sync.stage1[0]``, where ``clk_scan`` reaches both ends
through the two clock muxes. Global routing used 40.89% of M2, 33.81% of
M3 and 3.23% of M7, and took 13 min 26 s. The global-route stage took
55 min and 5.2 GB.

The rtl and equiv checks of ``signoff`` on this run's placed database
(``--only rtl,equiv``) pass: 12,452 of 12,454 registers proved at the
synthesized netlist, and on the placed one all but
``u_wb.residual_magnitude[16]``, which rests on 64 random runs of 20,000
cycles, as the check allows.

Detailed routing ran one iteration (``make route
DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1``, so that
the sign-off groups could run in the time left): 42 minutes at 8 threads,
40.0 GB peak, 32,287 violations, 744,605 um of wire and 1,398,737 vias.

::

    Viol/Layer     M1     V1     M2     V2     M3     V3     M4
    EOL             0      0   1622      0    134      0     72
    Metal Spacing 204      0    579      0   1274      0     94
    Short           0      1   1469     25    229     13    101
    eolKeepOut      0      0  11265      0    511      0    377

Fill, extraction, the final database and the GDS (``make final``) follow
from that route. The flow's final report, on its own SPEF, reads setup
-8.1 ps (TNS -13.6 ps) at SS and hold +0.4 ps at FF.

Sign-off by group on the routed database, each with ``--only`` and an
output folder of its own (flow of commit 923e8fb):

============== ============================================================
check          result
============== ============================================================
slack          44 of 45 items; func setup at SS -8.1 ps on 3 endpoints
electrical     every slew, capacitance and port-buffer item passes
parasitics     pass
corners        pass
placement      pass
structure      pass
crossings      pass (``rst_n`` in shift mode listed as ``other``)
grid           pass
macros         pass
clocks         pass (14 items)
sdc            pass (24 items)
constrained    pass (19 items)
exceptions     pass (3 items)
routing        4 of 43 items; the route's violations (corner spacing and
               others, listed by the check)
antenna        N/A, the kit has no antenna rules
============== ============================================================

Worst slack per mode and corner (ps), from sign-off's own extraction:

====== ========== ========== ========== ==========
mode   corner     setup      hold       removal
====== ========== ========== ========== ==========
func   SS         -8.1       +13.6      
func   TT         +199.4     +9.1       
func   FF         +283.9     +0.6       
shift  SS         +3,969.7   +6.8       +39.8
shift  TT         +4,143.3   +5.7       +22.2
shift  FF         +4,238.2   +0.6       +10.9
====== ========== ========== ========== ==========

Against run 19, the shift misses at ``scan_in`` and ``rst_n`` (-21.4 and
-25.5 ps) are met, and the 56 slew misses and 16 unbuffered ``scan_out``
ports are gone. The failing path starts at the x1 scan flop
``u_cache.u_extrap.g6_raw[55]``, which drives 15.4 fF with a 199 ps slew
(144.5 ps clock to output), through the G7 squaring rows
(``runs/reports/22-route-timing.txt``).

The project's measurements on the final database with its SPEF: utilization
54.05% (pass), insertion delay 430.2 ps (fail against 350 ps), skew 67.7 ps
(pass), cache SRAM offsets -142.0 to -78.0 ps and buffer SRAM offsets -140.3
to -139.3 ps (within +/-150 ps), hold buffers 3.37% of standard-cell area,
SLVT 8.11% of cells.

``signoff run --early`` on the placed database passes sdc (24 of 24),
constrained (19 of 19), exceptions (3 of 3), placement and lock. The scan
shift test (``make scan-shift``) passes on the final netlist: 16 chains,
12,245 scan flops, 1,611 bits flushed with no error.

The idle power measurement did not run. Verilator 5.046 stopped building
the gate-level bench on the final netlist with an internal error
(``V3Localize.cpp:210: AstVarRef not under function``), and with
``-fno-localize`` it crashed (exit 139). The figure stays run 18's.

Later checks on the same final database
=======================================

The detailed route was taken on in run 23 from the global route, so these
ran on the first-iteration route's final database, moved to a folder of
its own, through a copy of ``signoff/pst.toml`` whose file paths point
there.

- ``signoff --only gatesim``: 22 of 22 bench items pass, each bench run on
  the synthesized and on the final netlist from all ones and three random
  start states (653 s).
- ``signoff --only ir,power``: drop 0.82% on VSS (5.74 mV) and 0.79% on VDD
  (5.55 mV), the worst at ``clkbuf_1_1_0_clk_dsp_root_regs``; 42.5 mW in
  the workload at TT, 20.07 mW of it in the SRAMs, 4.78 mW in the clock
  tree; 100% of 480,004 pins annotated.
- ``signoff --only placement,goals``: placement passes, and the goal
  ``macro_area_um2`` passes at 9,831.4 um2 (at least 9,830); the bench
  goals have no figure in such a run.
- ``make measure-power``, once the bench traced only the netlist: both runs
  pass on the netlist, idle 3.600 mW against 23.119 mW at full load,
  15.57% (limit 15%). The clock tree is 2.440 mW of idle power (67.8%), and
  the tree from ``u_dsp_mux.u_mux`` 2.161 mW (60.0%).
- ``flow/eco.tcl`` as a trial: 8 SLVT swaps took SS setup from -8.1 ps to
  +5.1 ps on a new extraction. The swaps left their 32 nets without wires,
  which that extraction missed (FF hold read -2.2 ps), so the stage now
  routes every net without wires. Its detailed route did not run, since
  this route still had its violations.

Not run on this database: the whole ``signoff`` run, drc, lvs and the
project group.
