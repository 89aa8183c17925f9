=======================
28 Gate copies tree
=======================

Trial K3 of run 25 (every clock gate copied down to 40 sinks, the
ungated registers behind buffers in groups of 40, clusters of 12 within
30 um, buffers at most 50 um apart and ``-no_insertion_delay``) built
into the flow and run from run 24's placed database through the tree and
global route, 8 threads, in a build folder of its own. The flow change was
made on a copy of the scripts and is not in the repository: it added the
gate copies and the groups to ``flow/clock_tree.tcl`` and the tree
builder's flags to ``CTS_ARGS``. Everything else was the flow of run 27.

The tree step made 203 gate copies and 11 group buffers, as the trial did,
and took 23 minutes; global route took 54.

Clock tree
==========

The project's ``make measure-clock_tree`` on the global-routed database
(placement parasitics, SS, 5% derate), against run 24's tree read on placement parasitics in its record:

======================== ==================== ==================== ===========
figure                   run 24 (flow tree)   run 28 (gate copies) limit
======================== ==================== ==================== ===========
latest register          515.3 ps             442.6 ps             350 ps
earliest register                             287.9 ps
skew                     133.1 ps             154.7 ps             80 ps
======================== ==================== ==================== ===========

The gate copies take 73 ps off the latest register, about what the trial
showed (88 ps), but the skew grows by 22 ps. Without the delay buffers
nothing balances the subtrees against each other: the earliest registers
are the Stokes sums (``u_stokes.sums.pair_y[0][9]`` at 287.9 ps), the
latest the cache's stale flags (``u_cache.entry_stale[256]`` at 442.6 ps),
the same two as in the trial. On run 24, the routed SPEF read the latest
register 70 ps below this estimate, so the tree would come to about 370
ps routed, still over the limit, with a skew over 100 ps.

The SRAM clocks lost their scheduled offsets. The tree above the gates
arrives later against the mean register latency than the flow's tree, so
the feeds of the SRAM gate copies leave the buffer SRAMs 3.9 to 25.9 ps
ahead of the mean (scheduled 60) and the cache SRAMs 6.7 to 107.5 ps
ahead (scheduled 100).

Timing
======

====================================== ==================== ====================
figure                                 run 24               run 28
====================================== ==================== ====================
after the tree, before repair (SS)     -83.1 ps             -261.1 ps
hold buffers at the tree's repair      7,668                5,050
after the tree's repair (SS)           -24.2 ps             -38.5 ps
global route, before repair (SS)       -41.2 ps             -48.9 ps
global route, after repair (SS)        -20.4 ps, TNS -604   -36.5 ps, TNS -1,959
hold buffers, share of cell area       3.30% (routed)       2.15%
SLVT share of cells                    7.28% (routed)       8.61%
====================================== ==================== ====================

The tree needs a third fewer hold buffers, but setup after global route
is 16 ps worse. Before repair, the worst endpoints were the enables of the
gate copies (``u_stokes_gate.u_gate_2_c9/ENA`` at -261.1 ps, then
``_240839_/ENA`` at -108.5 ps): each enable register now drives tens of
copies spread over its unit. The later SRAM clocks also give the read
paths less time. Idle power was not measured.

Verdict
=======

The tree is not taken into the flow. It is the third kind of tree that
misses both clock targets, after the flow's tree with split root gates
(runs 22 to 27) and the trunks built by script (run 25, trials C and H).
The insertion and skew rows stay pending with run 27's figures.
