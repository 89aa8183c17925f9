=====================================
31 Release run from an empty build
=====================================

``make signoff`` on a clean clone of the repository, with ``build/`` a link
to an empty folder, 14 threads for the flow (``NUM_CORES`` in
``flow/config.mk``) and 10 jobs for the sign-off run. It rebuilt the design
from the RTL, signed it off and ran the project's measurements, the scan
shift test and the hand-off views with their checks.

Verdict: ``SIGNOFF FAIL pst (not signed off): 25 passed; failed: slack,
electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``.

How it ran
==========

The run has two parts in one build folder:

1. Commit b54710f, from the empty folder: synthesis, floorplan, placement
   and the tree, then global route. Its hold repair at global route was
   stopped after 20 minutes, on a misreading of the repair's progress
   table: the worst slack and TNS stood at -4.611 and -6.840 ps from the
   60th iteration on while buffers were added, which read as a loop. The
   table counts only slack below zero, and the pass was repairing, one
   endpoint an iteration, the 2,443 endpoints under the 15 ps margin (run
   30's table shows the same plateau, at -1.784 ps for 1,800 of 2,060
   iterations).
2. Commit 9f4c1cc, ``make signoff`` again in the same folder. Its changes
   touch only the global-route hook, the ECO, the final stage's pictures
   and scripts outside the flow, so synthesis, floorplan, placement and the
   tree were up to date (their results were newer than every file they
   read, and the commit changed none of those files) and it ran from
   global route on. Hold
   repair now runs in rounds that stop when a round gains nothing
   (``flow/hold_repair.tcl``).

The wall time of one run from an empty build at 9f4c1cc is therefore the
first part's stages up to the tree plus the second part from global route:

===================== =========== ======================================
stage                 wall time   note
===================== =========== ======================================
synth                 10 min 11 s part 1 (b54710f)
floorplan             1 min 37 s  part 1
place                 20 min 10 s part 1, with the placement timing report and picture
cts                   15 min 57 s part 1
grt                   1 h 8 min   part 2 (9f4c1cc): global route 17 min, hook 51 min
route                 1 h 19 min  part 2: detailed route 1 h 12 min at 14 threads
eco                   5 min 8 s   part 2
finish                8 min 47 s  part 2: fill, final report, GDS
timing-final          1 min 58 s  part 2
images                about 1 min part 2: routed, units and congestion pictures
ir_sources            4 s         part 2
signoff+measure       55 min 11 s part 2: the whole sign-off run (10 jobs, 34 min) beside the measurements, then the scan shift test and the hand-off views with their checks
sum to the GDS        3 h 30 min  synthesis to ``finish``
sum to the verdict    4 h 7 min   synthesis to the end of the sign-off run
sum to the end        4 h 28 min  synthesis to the end of ``make signoff``
===================== =========== ======================================

(``build/stage_times.txt`` of each part; the first part's global route,
53 min until it was stopped, is not in the sum.)

Tree
====

On placement parasitics (the tree hook): registers 339.4 to 435.1 ps
(95.7 ps) before balance; 38 of 42 delay buffers downsized, no late gate
upsized, one early gate padded: 352.4 to 435.1 ps (82.7 ps). Repair after
the tree added 6,652 hold buffers.

Global route
============

Global routing took 17 min and ended with no overflow. The hook::

    pst route: before repair  slow setup WNS    -57.1 ps  TNS     -4945.0 ps  hold WNS     -2.2 ps
    pst route: before repair  fast setup WNS    297.3 ps                      hold WNS    -18.1 ps
    pst clock: route before balance, registers 350.6 to 421.9 ps, skew 71.2 ps
    pst hold: route before, worst -16.57 ps, TNS -333.61 ps, 2443 endpoints under 15 ps
    pst hold: route round 1, worst -4.61 ps, TNS -6.84 ps, 66 endpoints under 15 ps
    pst hold: route round 2, worst 14.77 ps, TNS 0.00 ps, 1 endpoints under 15 ps
    pst hold: route round 3, worst 14.77 ps, TNS 0.00 ps, 1 endpoints under 15 ps
    pst hold: route stops, round 3 gained nothing
    pst route: after repair   slow setup WNS     -2.9 ps  TNS       -24.0 ps  hold WNS     20.0 ps
    pst route: after repair   fast setup WNS    315.1 ps                      hold WNS      6.5 ps
    pst route: registers 346.8 to 418.1 ps, skew 71.3 ps

Setup repair (10 ps margin) made 2,335 threshold swaps, 45 up-sizes and
18 buffers. The second hold round repaired what the first call had left
(66 endpoints, the worst at -4.61 ps), so a single call, as in run 30,
would have left a hold miss at global route.

Detailed route and ECO
======================

One detailed route, 14 threads, 1 h 12 min, peak 45.8 GB (process peak;
the router's own figure 44.7 GB), to no violation in seven passes
(32,085, 3,688, 2,339, 53, 7, 7, 0). The ECO read setup -7.8 ps and hold
+18.9 / +2.6 ps on the routed extraction, listed 5 threshold swaps and
applied them to the routed database without routing any net again: setup
+5.3 ps in the flow's view.

Sign-off
========

``signoff run signoff/pst.toml -j 10 --record`` on the final files
(console in ``runs/reports/31-release-excerpts.txt``). Worst slack of
each mode and corner (``report.json`` of the run), in ps:

====== ====== ======== ======== ==================================================================
mode   corner setup    hold     worst hold or removal path
====== ====== ======== ======== ==================================================================
func   SS     +5.3     +18.9    u_stokes.sums.beat_q[63] to u_pkt.drift_floor[0]/SI
func   TT     +222.1   +12.2    u_lms.u_energy.tree_sum_q[0] to u_stokes.sums.pair_real[3][16]/SI
func   FF     +319.9   +2.6     as at TT
shift  SS     +3,913.3 -54.1    scan_in[0] to u_cache.u_extrap.g4_carry[0][28]/SI (3 endpoints)
shift  TT     +4,108.2 -44.0    scan_in[3] to u_stokes.sums.beat_q[132]/SI (4 endpoints)
shift  FF     +4,206.8 -41.6    scan_in[3] to u_stokes.sums.beat_q[132]/SI (6 endpoints)
====== ====== ======== ======== ==================================================================

Removal fails in shift too: rst_n to ``u_dsp_reset.u_stage1/SETN``,
-26.8 ps at SS, -19.2 ps at TT and -12.6 ps at FF (two endpoints a
corner). The electrical check fails ``port_buffers``: ``scan_in[0]``,
``scan_in[3]`` and ``scan_in[5]`` meet a scan flop's ``SI`` with no buffer
between. Everything else passed: drc (0 markers of the deck's 258
rules), lvs, routing (0 opens, 0 shorts), IR drop (0.72% on VDD, 0.59%
on VSS), the bench, coverage, mutants, equivalence, gate-level
simulation, power, crossings, clocks, constraints and the rest. The
``lock`` check was not applicable, since the clean clone had no locked
limits beside it.

Cause. The port budgets of ``rst_n`` and ``scan_in*`` count from the
register nearest the mean ``clk_scan`` arrival (``at_mean_arrival`` in
the flow SDC, as in the shift SDC). The global-route hook sources the SDC
on its parasitics, and the SDC that the flow writes from then on names
the register it chose, ``u_coef.queue[4][78]/CLK``
(``5_1_grt.sdc``, ``6_final.sdc``); sign-off chooses on the final SPEF
(``u_lms.u_gradient.gradient[171]``, 391.7 ps at SS). Sourcing
``pst_flow.sdc`` again on run 31's final database and SPEF (a script
outside the repository) gives ``u_lms.u_gradient.gradient[193]`` at
391.8 ps and the same misses: -55.2 ps hold from ``scan_in[0]`` and
-27.8 ps removal at ``u_dsp_reset.u_stage1`` at SS. The capture side is
late: the scan flop at 460.3 ps behind the cache gate's subtree, and the
reset synchroniser at 462.3 ps behind seven of the tree builder's delay
buffers after the mux. Run 30's final database had hold buffers at
``scan_in[0]`` and ``rst_n`` from its tree stage and passed. The fix
named by this run: source the SDC again on the routed extraction in the
ECO, as the global-route hook does, and repair hold at these ports there
(a few buffers and their nets, routed incrementally); not done here.

Correction, from run 33's record: the reference register was not the
cause. The SDC that this run's floorplan wrote held a false path from
``clk_scan`` alone (the grant crossing's cuts lost their pins when the
scan swap rebuilt the flops), so the flow timed no ``clk_scan`` path from
placement on, and the ECO's own sourcing of the SDC, which it already did,
found no path at these ports (``runs/33-release-run.rst``). The
crossing's zero hold buffers in this run count for nothing for the same
reason.

Project measurements
====================

On the final database and SPEF (``make measure``):

================================ ======================= ================ ========
figure                           run 31                  run 27 (record)  limit
================================ ======================= ================ ========
clock insertion (SPEF)           383.8 ps                438.0 ps         350 ps
clock skew (SPEF)                57.9 ps (325.9 to       110.2 ps         80 ps
                                 383.8 ps)
scheduled offsets                within +/-150 ps        within           150 ps
hold buffers                     3.73% of cell area      3.32%            10%
                                 (667.5 of 17,909.9 um2)
grant FIFO crossing hold buffers 0                       1,038            --
SLVT share                       7.22% of cells          7.36%            28%
utilization                      54.07%                  53.99%           54 +/- 1
idle power at SS                 27.86% (5.963 of 21.403 mW)                27.86%           15%
idle power at TT                 13.86% (3.106 of 22.419 mW)                13.73%           --
================================ ======================= ================ ========

``make measure`` ran beside the sign-off run; ``make scan-shift`` found
16 chains, 15 of 800 flops and one of 244 (12,245 scan flops), and
flushed 1,611 bits with no error. Scheduled offsets: cache SRAMs -134.3
to -72.1 ps (mean -100.4, planned -100), buffer SRAMs -98.9 to -94.4 ps
(planned -60); the cache row's worst path has 35.4 ps of slack with its
offset and -55.6 ps without. Power at SS and TT is from the gate-level
idle and workload runs of the bench on the final netlist and SPEF.

``make handoff-check`` passed every view: GDS, LEF, netlist, the SPEF of
each corner, the SDC of each mode and the Liberty model of each mode at SS
and FF. ``make signoff`` then ended with exit 1, from the sign-off
verdict, before the flow's own step-time table was written.

Pictures: ``runs/images/units-31.png`` (units), ``routed-31.png`` and
``congestion-31.png`` (the flow's pictures, scaled to 900 pixels wide with
ImageMagick). Excerpts: ``runs/reports/31-release-excerpts.txt``.
