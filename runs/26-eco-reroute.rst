================
26 ECO reroute
================

The timing ECO on run 24's detailed route (``make eco``), 8 threads, with
three additions: capacitance and slew repair with a 5% margin, the clock
delay buffers downsized, and delay buffers ahead of the two buffer SRAMs
whose clock came out beyond the offset limit. The constraints are sourced
again on the routed parasitics before repair.

Constraints on the routed layout
================================

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The routed database kept the register chosen when
the tree was built (``u_coef.queue[5][50]``), while sign-off chooses it on
the routed layout (``u_stokes.sums.pair_imag[2][1]``, 394.8 ps at SS).
With the flow SDC sourced again after extraction, the ECO's own timing
read the shift-mode hold miss from ``scan_in[2]`` that sign-off had
reported and the flow had not:

::

    pst eco: routed   slow setup WNS -42.1 ps  TNS -1569.8 ps  hold WNS -15.2 ps
    pst eco: routed   fast setup WNS 289.6 ps  TNS     0.0 ps  hold WNS -12.2 ps

Clock delay buffers
===================

The tree builder balanced the ungated registers against the gated
branches with 40 BUFx24 delay buffers (38 in ``clk_dsp``, 2 in
``clk_slot``). Run 24's idle power report put 0.870 mW of the 3.626 mW
idle power on them, because they switch every cycle and drive little.
The ECO takes each, in chain order, to the smallest of BUFx2 to BUFx16f
(LVT or SLVT) that keeps the latest clock arrival at its loads' outputs
within 2 ps. 35 of the 40 were downsized, 20 of them to BUFx2 or BUFx3;
the largest error was 1.9 ps (``delaybuf_35_clk_dsp``).

SRAM clock offsets
==================

The ECO's offsets matched the project's measurement on run 24 to the
tenth (buffer SRAMs 2 and 3 at -155.0 and -155.3 ps). After the delay
buffers were downsized they read -153.8 and -154.2 ps, and each got two
BUFx2 cells ahead of its clock pin, planned at about 15 ps each.

Repair
======

::

    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0094] Found 332 endpoints with setup violations.
    [INFO RSZ-0051] Resized 139 instances: 7 up, 0 up match, 0 down, 132 VT
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    pst eco: 131 threshold swaps, 321 instances added, resized or moved

Setup reached +5.2 ps on the ECO's extraction before rerouting.

Detailed route
==============

A first attempt, before the delay buffers were downsized (74 hold
buffers, 422 cells added, resized or moved), routed only the 847 nets of
the changed cells, in a process of its own (the split of run 24). Detailed routing read every
guide of the design (1,325,815), assigned tracks for all of them and
routed every net again while the old wires stayed in place: a third of
the way through its first pass it read 1,317,116 violations at 45.4 GB and
was stopped. The same test on the platform's small ``gcd`` design, with
and without ``pin_access`` ahead of the change, also assigned tracks to
every net. A new process therefore routes the whole design, so the ECO's
route step now takes the wires off every signal net first and routes them
all from their guides, as the route stage does.

The second attempt took the wires off 136,512 nets and routed them all,
8 threads, in 2 h 36 min at 41.9 GB at the peak (run 24's route: 2 h 44
min, 43.2 GB). It converged in seven iterations:

::

    [INFO DRT-0199]   Number of violations = 32508.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 3937.
    [INFO DRT-0199]   Number of violations = 2404.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
    Total wire length = 745917 um.

Timing on the new route, the flow's extraction and constraints
(``make timing-final`` on the final database gave the same figures):

::

    pst eco: repaired slow setup WNS   4.0 ps  TNS 0.0 ps  hold WNS 16.4 ps
    pst eco: repaired fast setup WNS 289.8 ps  TNS 0.0 ps  hold WNS  1.6 ps

``make final`` then ran the ECO a second time, because the comment edits
to ``flow/config.mk`` had renewed the flow's variable file, on which the
ECO depends. That run was stopped before its route; the route above was
kept (a copy of it outside the build) and fill, the final stage and the
GDS were made from it with the flow's ``finish`` target.

Sign-off
========

``signoff run`` with ``--only slack,electrical`` on the filled route
(``5_route.odb``, the final database before its last report), 4 jobs,
13 minutes:

::

    FAIL  electrical   13 of 14 items passed, 804 s
            fail pending/*: nothing fails under the pending row pst:electrical: remove the row
    FAIL  slack        45 of 46 items passed, 806 s
            fail pending/*: nothing fails under the pending row pst:slack: remove the row
    figures: period_ns=0.88889 setup_slack_ns=0.004038 hold_slack_ns=0.001561

Every timing item passed; the only failures were the pending rows, which
are removed. Worst setup +4.0 ps, worst hold +1.6 ps over func and shift at
SS, TT and FF.

Measurements
============

On the final database with its SPEF (``build/measure``):

======================== ================================== ================================== ===========
measurement              run 24                             run 26                             limit
======================== ================================== ================================== ===========
utilization              54.01%                             53.99%                             54% +/- 1
clk_dsp insertion        444.8 ps                           438.0 ps                           350 ps
clk_dsp skew             109.8 ps (335.0 to 444.8 ps)       110.2 ps (327.8 to 438.0 ps)       80 ps
scheduled offsets        cache -122.8 to -56.8 ps;          cache -122.3 to -57.1 ps;          +/-150 ps
                         buffer -155.3 to -100.0 ps         buffer -101.0 to -77.9 ps
hold buffers             3.30% of cell area                 3.32%                              10%
SLVT                     7.28% of cells                     7.36%                              28%
======================== ================================== ================================== ===========

Idle power (``make measure-power``, gate-level runs of the bench on the
final netlist, TT):

========================== ============ ============
figure                     run 24       run 26
========================== ============ ============
idle                       3.626 mW     3.085 mW
full load                  23.012 mW    22.476 mW
idle share                 15.75%       13.73%
clock tree in idle         2.440 mW     1.898 mW
tree from the clk_dsp mux  2.187 mW     1.654 mW
========================== ============ ============

Idle and full-load power both fell by 0.54 mW. The downsized delay buffers
are the ECO's only change to the always-on tree; the instance figures of
run 26 were not broken down further.

The two delay buffers ahead of each early buffer SRAM came to about 38 ps
each with their wires, not the 15 ps they were counted at, so the two
macros moved from -155 ps to -78 ps, inside the limit but past the other
two buffer SRAMs. Their read paths keep +364.7 ps of slack.

Whole sign-off run (not finished)
=================================

``signoff run signoff/pst.toml -j 8 --record`` on the final database
started once the GDS was written. It had not finished when this record
was written, and the run was stopped with it, so nothing was recorded in
``runs/signoff.csv``. Checks it had judged by then:

- pass: lock, size, bench, design, structure, placement, coverage,
  crossings, equiv, mutants, grid, power, gatesim, macros, parasitics,
  electrical, slack, corners, rtl, ir
- fail: lvs, 6 of 7 items: ``gds/wires``, 13 wires, vias or pins of the
  database missing from the GDS, all on M2 (152.754 33.057 um, 84.936
  34.137 um, 46.734 61.443 um, 118.554 67.923 um, 190.374 97.083 um and 8
  more). Run 24's GDS, streamed by the same flow step, passed this item.
  The cause is not yet traced.
- fail: drc, 2 of 8 items: the same ``gds/wires`` item, and on the GDS
  42,403 V1.M2.EN.2, 2,153 M3.S.6, 326 M2.S.6, 11 V1.S.3 and 4 M4.S.2
  markers, where the router reported none. Run 24's GDS had none. The
  final stage's DEF is 82.8 MB against run 24's 156.8 MB, which points at
  the stream, not the route; that is not yet checked.
- not judged: routing, clocks, sdc, constrained, exceptions, goals,
  record

The scan shift test (``make scan-shift``) flushed 1,611 bits through the
16 chains of the final netlist with no error.

Not done
========

The whole sign-off run to its end, with ``--record``; the cause of the
shapes missing from the GDS and of the drc markers on it.
