=====================================================
33 Release run from an empty build, at one commit
=====================================================

``make signoff`` on a clean clone of the repository, with ``build/`` a link
to an empty folder, 14 threads for the flow (``NUM_CORES`` in
``flow/config.mk``) and 10 jobs for the sign-off run. It rebuilt the design
from the RTL, signed it off and ran the project's measurements, the scan
shift test and the hand-off views with their checks. The clone stood beside
the locked limits, so sign-off's ``lock`` check compared them.

It ran in two parts in one build folder, as run 31 did:

1. Commit 5d0dbce, from the empty folder: synthesis to detailed route, then
   the ECO, which stopped: the routed extraction missed hold by a few ps,
   and the ECO's buffering path ended with ``[ERROR RSZ-0074] Failed to
   build tree from global routes for pin '_236789_/Y' and net '_054791_'``
   in its first call (``repair_design``), since a routed database read
   back holds no global routes for incremental routing to start from. This
   path had not run since the route-once flow came in (runs 30 and 31 ended
   their ECO with threshold swaps only).
2. Commits ab1c341 and 1320d38, ``make signoff`` again in the same
   folder: the ECO tries hold by slower thresholds, which keep the wires
   (``pst_hold_slower_swaps`` in ``flow/hold_repair.tcl``; it found no
   cell to swap, since the flow loads only the LVT and SLVT views and the
   failing paths hold LVT cells only), and then applies its threshold swaps
   with any hold miss reported for sign-off to judge. Reading its swap list
   stopped on an instance name with escaped brackets (``cannot swap
   u_ctrl.u_slots.dropped[1]$_SDFFE_PP0P_``), and the list held an
   up-size (``AO32x1`` to ``AO32x2``), which the routed wires do not fit.
3. Commit 8c646d5, ``make signoff`` again: the swap repair skips pin swaps,
   cloning, buffering and the last gasp, every change but a threshold swap
   is taken back, setup misses are reported like hold misses, and the list
   is split at each line's last space. The ECO and every later step ran
   here; synthesis to detailed route were up to date in parts 2 and 3
   (every result newer than the files it reads, none of which the three
   commits changed), so the design is what commit 8c646d5 builds from an
   empty folder, with the stage times of part 1 up to the route.

Verdict: ``SIGNOFF FAIL pst (not signed off): 24 passed; failed: routing, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

What changed since run 31
=========================

Run 31 failed sign-off in ``shift`` at the tester ports: hold from
``scan_in`` to the first scan flop's ``SI`` (-54.1 ps at SS), removal at
the reset synchroniser from ``rst_n`` (-26.8 ps at SS), and three
``scan_in`` ports with no buffer. Its record blamed the port budgets'
reference register, which the written SDC kept from global route. That was
not the cause. Reading run 31's files again showed that the flow had timed
no path from ``clk_scan`` since the floorplan:

- ``flow/scan_swap.tcl`` (after the floorplan) rebuilds every flop as a
  scan flop, and OpenSTA then drops the old pins from the exceptions that
  name them. The grant crossing's two cuts (``-from clk_scan -through ...
  -to ...``) lost their ``-through`` and ``-to`` pins, and the floorplan
  wrote them as ``set_false_path -from [get_clocks {clk_scan}] -through``
  with nothing after (``2_1_floorplan.sdc`` to ``6_final.sdc`` of run 31;
  ``runs/reports/31-6_final.sdc``). Read back, that is a false path from
  ``clk_scan`` alone.
- So placement, the tree, global route and the ECO never timed the scan
  inputs, ``rst_n`` (timed from ``clk_scan``) or ``scan_out``. Timing runs on
  run 31's final database and SPEF (scripts outside the repository) showed
  it: with the written ``6_final.sdc`` read first and the flow SDC sourced
  again, or with ``3_place.sdc`` read first, ``report_checks`` found no
  path from ``rst_n`` or to ``u_cache.u_extrap.g4_carry[0][28]/SI``; with
  the flow SDC alone they gave -55.2 ps hold and -27.8 ps removal at SS,
  as sign-off did. The crossing's cut came in after run 30's placement, so
  run 30, which started from run 24's placement, still timed these paths at
  its tree stage.
- The hold miss itself is the clock's derate: the input's minimum delay
  counts from the reference register's early arrival (391.8 ps at SS) and
  the capture from the late arrival of a late register (460.3 ps), so a
  scan input needs about 75 ps of path; a bare wire gave 28 ps.
- The scan inputs had no port buffer because they reach no cell until the
  chains are stitched, after the placer buffers the ports.

Changes (commit 5d0dbce):

- The floorplan's SDC, which every later stage loads, is a copy of the flow
  constraints (``flow/scan_swap.tcl``), which find the new pins when read.
- Each step that sources the constraints again over the SDC it loaded (the
  tree, global route, the ECO, the final report) keeps the loaded clock
  groups and exceptions (``::pst_keep_exceptions`` in
  ``constraints/pst_flow.sdc``); run 31 had added another copy of the clock
  groups at each such step.
- The SDC that a step writes leaves out the port delays' reference pins
  (``flow/port_timing.tcl``), since OpenSTA cannot replace such a delay
  safely; the next step's sourcing sets them again on its parasitics.
- Each such step stops unless a path is timed at one port of each group
  (``pst_check_port_timing``). ``make port-timing-check`` shows it failing
  on run 31's written SDC and passing on one written by the new code
  (below).
- The global-route hook sources the constraints after balancing the clock
  gates, so that the reference register is chosen on the balanced tree.
- ``flow/scan_stitch.tcl`` drives each chain from its ``scan_in`` port
  through a BUFx2 placed beside the pin.
- An ECO route that stops with DRT-1231 runs again, up to three times,
  once ``flow/eco_open_pins.tcl`` has taken the wires off the nets of the
  pins it names. The parsing was tried on a copy of run 31's routed
  database; this run routed no net in the ECO, so it was not exercised.

Check of the port timing
------------------------

``make port-timing-check PORT_CHECK_SDC=...`` on run 31's final database
and SPEF, before this run: with run 31's written SDC it stops with ``pst
sdc: no timed path at the ports rst_n scan_en {scan_in[15]}
{scan_out[15]}``; with an SDC written by ``pst_write_sdc`` after the
constraints had been sourced twice over the placement SDC (as the tree and
global-route steps do), the ports are timed and the flow's view shows run
31's misses: -57.9 ps hold at ``g4_carry[0][28]/SI`` and -30.5 ps removal
at ``u_dsp_reset.u_stage1/SETN`` at the slow corner, -14.4 ps removal at
the fast one (``runs/reports/33-port-check.txt``). In run 33 itself every step that sources the constraints again printed
``pst sdc: ports timed`` (the tree, global route, the ECO and the final
report); ``make port-timing-check`` was not run on run 33's own final SDC.

Stages
======

===================== =========== ======================================
stage                 wall time   note
===================== =========== ======================================
synth                 11 min 17 s part 1 (5d0dbce)
floorplan             1 min 51 s  part 1
place                 17 min 22 s part 1, with the placement timing report and picture
cts                   29 min 24 s part 1: hold repair after the tree took 7,202 buffers
grt                   1 h 19 min  part 1: global route 8 min 8 s, hook 65 min 35 s
route                 1 h 22 min  part 1: detailed route 1 h 20 min 41 s at 14 threads, 45.3 GB
eco                   12 min 4 s  part 3 (8c646d5); part 1's stopped after 8 min 50 s, part 2's after 9 min 40 s
finish                13 min 28 s part 3: fill, final report, GDS
timing-final          7 min 44 s  part 3, with the constraints sourced again and the ports checked
images                about 1 min part 3: routed, units and congestion pictures
ir_sources            3 s         part 3
signoff+measure       1 h 17 min  part 3: the whole sign-off run (10 jobs, 60 min 23 s) beside the measurements, then the scan shift test and the hand-off views with their checks
sum to the GDS        4 h 8 min   synthesis to ``finish``, parts 1 and 3
sum to the verdict    5 h 17 min  synthesis to the end of the sign-off run
sum to the end        5 h 34 min  synthesis to the end of ``make signoff``
===================== =========== ======================================

(``build/stage_times.txt`` of each part; the stopped ECO attempts of
parts 1 and 2, 18 min 30 s together, are not in the sums. Part 3's
``make signoff`` also spent 1 min 34 s finding the earlier stages up to
date, not counted.)

Tree
====

On placement parasitics (the tree hook, ``4_1_cts.log``): 131 clock
buffers, gates and the mux swapped to SLVT; ``pst sdc: ports timed``;
mean register arrival 377.8 ps; 41 of 45 delay buffers downsized and 21
late gates upsized; registers 376.3 to 437.1 ps (60.8 ps) with no gate
padded. Setup repair after the tree stopped at -27.5 ps on
``u_lms.u_gradient.gradient[57]/D`` (run 31's tree stage is not on
record for comparison), and hold repair found 3,530 endpoints and added
7,202 hold buffers (run 31: 6,652), the increase being the ``clk_scan``
paths that run 31's flow did not time. The stage took 29 min 24 s against
run 31's 15 min 57 s.

Global route
============

Global routing took 8 min 8 s (router's figure) and ended with no
overflow. The hook (65 min 35 s)::

    pst clock: 10 SRAM clock delay buffers
    pst clock: route before balance, registers 373.9 to 441.1 ps, skew 67.2 ps
    pst clock: route after balance, 0 buffers, registers 373.9 to 441.1 ps, skew 67.2 ps
    pst sdc: ports timed
    pst route: after balance  slow setup WNS    -65.4 ps  TNS     -8608.5 ps  hold WNS     10.3 ps  TNS        0.0 ps
    pst route: after balance  fast setup WNS    300.7 ps  TNS         0.0 ps  hold WNS    -24.0 ps  TNS     -286.3 ps
    pst hold: route before, worst -23.99 ps, TNS -340.11 ps, 4734 endpoints under 15 ps
    pst hold: route round 1, worst -7.96 ps, TNS -15.17 ps, 98 endpoints under 15 ps
    pst hold: route round 2, worst 15.00 ps, TNS 0.00 ps, 0 endpoints under 15 ps
    pst route: after repair   slow setup WNS    -25.6 ps  TNS      -188.6 ps  hold WNS     15.6 ps  TNS        0.0 ps
    pst route: after repair   fast setup WNS    302.9 ps  TNS         0.0 ps  hold WNS      8.8 ps  TNS        0.0 ps
    pst route: registers 370.5 to 437.9 ps, skew 67.4 ps

Setup repair (10 ps margin, 150 iterations) made 2,901 threshold swaps,
56 up-sizes and 23 buffers and stopped at -25.2 ps on the same endpoint as
the tree's, ``u_lms.u_gradient.gradient[57]/D``; run 31's global route had
ended at -2.9 ps. Hold repair added 2,504 and then 58 buffers (run 31:
2,443 endpoints under the margin, here 4,734). The hold margin of 15 ps
stood at the end of repair but fell to 8.8 ps at the fast corner once
the repaired cells were legalised and their nets routed again.

Detailed route and ECO
======================

One detailed route, 14 threads, 1 h 20 min 41 s, peak 45.3 GB (the
flow's process figure), to no violation in five passes (32,541, 3,493,
2,269, 50, 0). On the routed extraction the ECO read::

    pst eco: routed   slow setup WNS    -24.3 ps  TNS     -311.1 ps  hold WNS     -7.8 ps  TNS      -11.6 ps
    pst eco: routed   fast setup WNS    317.7 ps  TNS        0.0 ps  hold WNS     -4.6 ps  TNS      -13.5 ps
    pst eco: 0 changes other than threshold swaps taken back
    pst eco: swapped  slow setup WNS     -1.5 ps  TNS       -1.5 ps  hold WNS     -7.8 ps  TNS      -11.6 ps
    pst hold: slower round 1, 5 endpoints under 3 ps
    pst hold: 0 cells moved to a slower threshold
    pst eco: setup misses left for sign-off at the slow corner, worst -1.5 ps
    pst eco: hold misses left for sign-off at the slow corner, worst -7.8 ps
    pst eco: hold misses left for sign-off at the fast corner, worst -4.6 ps
    pst eco: 5 threshold swaps only, 0 nets to route again
    pst eco: 5 threshold swaps applied, every wire kept

In part 2 the same repair, with the up-size and two pin swaps it then
made, had read +5.7 ps of setup; without them the threshold swaps reach
-1.5 ps. The fast-corner hold misses are the removal check of
``u_dsp_reset.u_stage1/SETN`` and ``u_stage2/RESETN`` from ``rst_n``
(-4.6 and -4.4 ps) and one scan input, ``u_lms.g_symbol[0].u_error.high_sum[61]/SI``
(-4.5 ps). Global route had met all of them with at least 8.8 ps; the
routed wires took that margin and more. No net was routed in the ECO, so
the DRT-1231 retry was not exercised.

Sign-off
========

``signoff run signoff/pst.toml -j 10 --record`` on the final files
(console in ``runs/reports/33-release-excerpts.txt``). Worst slack of each
mode and corner (the reports under ``build/signoff/pst/timing``; the
shift hold column holds the removal check at the reset synchroniser, the
worst of its minimum-delay checks), in ps:

====== ====== ======== ======== ==================================================================
mode   corner setup    hold     worst setup or hold path
====== ====== ======== ======== ==================================================================
func   SS     -1.5     +9.4     setup u_lms.u_gradient.gradient[30] to gradient[57]/D (1 endpoint)
func   TT     +230.1   +7.0     hold u_coef.queue[0][82] to u_coef.refined_pending
func   FF     +318.4   +1.9     hold u_cache.entry_stale[554] to u_lms.u_energy.tree_carry_q[20]
shift  SS     +3,920.5 -6.3     removal rst_n to u_dsp_reset.u_stage1/SETN (2 endpoints)
shift  TT     +4,114.7 -5.6     as at SS
shift  FF     +4,217.9 -3.9     as at SS
====== ====== ======== ======== ==================================================================

Hold in shift (the ``hold`` items, apart from removal) misses at one
endpoint, ``scan_in[5]`` to ``u_lms.g_symbol[0].u_error.high_sum[61]/SI``:
-0.6 ps at SS, -1.5 ps at TT, -3.7 ps at FF. Against run 31 the tester
ports' misses fell from -54.1 to -3.7 ps (hold) and from -26.8 to -6.3 ps
(removal), and ``port_buffers`` passes: the flow now times these paths,
and what is left is the difference between global route, where hold
repair met them with at least 8.8 ps, and the routed wires.

Two other checks fail:

- ``clocks``: slew at ``u_coef.coef_valid/CLK`` is 60.75 ps at TT, over
  the 60 ps limit, in both modes (1 of 12,249 clock pins). That register's
  clock comes through the long chain of delay buffers after the mux that
  run 31's record also shows at the reset synchroniser.
- ``routing`` and ``lvs``: one short between ``VSS`` and ``net23462`` on
  M4 at (144.207, 88.008) um (``Short/M4`` and ``Lef58EolKeepOut/M4`` in
  sign-off's routing check). The net runs from ``place23463`` (a
  placement buffer at 157.95, 87.48 um) to three gates between x = 110
  and 158 um; at x = 144.0 to 144.3 um its M4 wire steps down to M2 and
  back, around something of VSS there. The detailed route reported no
  violation, and none of the ECO's five swapped cells lies within 30 um
  of it (they sit near x = 190 um). The cause was not found: the layout
  was not opened at the spot.

Everything else passed: drc (114 of the die's 570 windows, as
the command chooses), electrical (``port_buffers`` included), IR drop,
the bench, coverage, mutants, equivalence, gate-level simulation, power,
crossings, constraints, exceptions and the rest; ``lock`` compared the
locked limits and passed.

Project measurements
====================

On the final database and SPEF (``make measure``):

================================ ======================= ================ ========
figure                           run 33                  run 27 (record)  limit
================================ ======================= ================ ========
clock insertion (SPEF)           416.4 ps                438.0 ps         350 ps
clock skew (SPEF)                61.3 ps (355.1 to       110.2 ps         80 ps
                                 416.4 ps)
scheduled offsets                within +/-150 ps        within           150 ps
hold buffers                     4.01% of cell area      3.32%            10%
                                 (721.5 of 17,978.4 um2)
grant FIFO crossing hold buffers 0                       1,038            --
SLVT share                       7.68% of cells          7.36%            28%
                                 (9.02% of area)
utilization                      54.20%                  53.99%           54 +/- 1
idle power at SS                 27.87% (6.080 of        27.86%           15%
                                 21.814 mW)
idle power at TT                 13.71% (3.128 of        13.73%           --
                                 22.820 mW)
================================ ======================= ================ ========

Scheduled offsets: cache SRAMs -131.8 to -67.9 ps (mean -110.9, planned
-100), buffer SRAMs -84.9 to -68.6 ps (mean -76.7, planned -60); the
cache row's worst path has 86.1 ps of slack with its offset and -44.0 ps
without. The crossing's zero is the first that counts since run 30: run
31's flow timed no ``clk_scan`` path, while run 33's does and still put no
buffer on the cut paths. Insertion is 32.6 ps above run 31's, each on its
own placement; the tree stage already read 437.1 ps at the latest
register (run 31: 435.1 ps). ``make scan-shift`` found 16 chains, 15 of
800 flops and one of 244 (12,245 scan flops), and flushed 1,611 bits with
no error. Sign-off's figures: 128,677 cells synthesized, 137,778 placed,
IR drop 0.74% on VDD and 0.68% on VSS.

``make handoff-check`` passed every view: GDS, LEF, netlist, the SPEF of
each corner, the SDC of each mode and the Liberty model of each mode at SS
and FF. ``measure-clock_tree`` and ``measure-power`` exited 1 on the
insertion and idle-power limits, as in run 31, and ``make signoff`` ended
with exit 1 from the verdict. The whole run, from the empty folder to the
end of ``make signoff``, took 5 h 34 min (parts 1 and 3; the stopped ECO
attempts aside), against the closure plan's five hours: the tree stage
(29 min, twice run 31's), the global-route hook (66 min against 51) and
the sign-off run (60 min against 34, most of it in its routing check,
which searched the failing tile) took the difference.

Pictures: ``runs/images/units-33.png`` (units), ``routed-33.png`` and
``congestion-33.png`` (the flow's pictures, scaled to 900 pixels wide with
ImageMagick). Excerpts: ``runs/reports/33-release-excerpts.txt``
(``scripts/release_excerpts.py``).
