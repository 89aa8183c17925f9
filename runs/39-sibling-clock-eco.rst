=================================================================
39 Clock slew ECO with a sibling buffer, hold buffer and cut step
=================================================================

Runs 36 to 38 gave the four registers that release run 35's tree builder
hung 35 to 80 um from the buffer of ``clknet_leaf_7_clk_dsp_root_regs`` a
buffer of their own. Driven from the net above the leaf buffer, a sibling
of it (run 36), their clock came about 29 ps early at FF, one scan path
launched there missed hold by 0.40 ps, and skew read 62.0 ps. Driven from
the old leaf net (runs 37 and 38), they came 34 ps after the latest
register at SS, and skew read 106.1 ps against 80. Since run 36, the ECO
rule gained the hold-buffer step, the marker step and the cut step
(``flow/eco_hold.tcl``, ``flow/eco_markers.tcl``, ``flow/eco_cuts.tcl``),
which mend both of run 36's misses.

Run 39 is ``make final`` with ``PST_ECO_CLOCK_DRIVER = parent``
(``flow/eco_clock.tcl`` now takes either driver) on release run 35's
routed database (the copy kept before run 36), in a checkout and build
folder of its own, at 14 threads, followed by ``make
measure-ir_sources``, the whole sign-off run and ``make -k measure
scan-shift handoff-check``, as ``make signoff`` runs them. The stages
before the ECO are release run 35's (``make signoff`` from an empty build
at commit b15b46f), copied into the new build folder with their dates;
the flow's dry run listed no stage before the final one. The checkout
stood at commit 6ea2c46 of a side branch, whose flow, constraints, RTL and
scripts equal those of commit 0c8f0df on main but for one section title
of ``scripts/release_excerpts.py``.

ECO
===

``make eco`` ran from 22:13 to 23:56 UTC (6,135 s). ``flow/eco.tcl`` read
run 35's routed extraction (setup +18.0 ps at SS, hold +5.3 ps at FF; no
threshold swap needed) and ``flow/eco_clock.tcl`` found the same four
register clock pins as runs 36 and 37 (74.0 ps at most at SS) and drove
their new buffer from the net above the leaf buffer:

::

    pst eco clock: clkbuf_slew_0_clknet_leaf_7_clk_dsp_root_regs (BUFx8_ASAP7_75t_SL) driven by clknet_1_0_0_clk_dsp_root_regs, at 145.38 105.84 um, span 56.9 um

The first ECO route (three nets, two passes, 31 min 16 s, peak 44.5 GB)
read 673 and 658 markers, as in run 36, and its extraction gave what run
36's did: hold -5.0 ps at FF (``u_ctrl.writeback_pending`` to
``u_ctrl.loop_w0[62]/SI``). The trim moved the new buffer and
``clkbuf_1_0_0_clk_dsp_root_regs`` to LVT, as in run 36 (hold -0.4 ps).
The hold step then put one buffer in front of the one input under 3 ps,
and the marker step took the wires off ``clknet_1_0_0_clk_dsp_root_regs``,
which carried run 36's V6 cut spacing again:

::

    pst eco hold: hold27922 (BUFx2_ASAP7_75t_L) in front of u_ctrl.loop_w0[62]$_DFFE_PP_/SI, hold -0.40 ps, setup 683.1 ps, driven by _011236_
    pst eco hold: 1 hold buffers added, 0 endpoints left to sign-off, 2 nets to route again
    pst eco markers: clknet_1_0_0_clk_dsp_root_regs (Lef58CutSpacingTable on V6), wires taken off

The second ECO route (three nets, two passes, 29 min 57 s, peak 44.0 GB)
read 675 and 658 markers and laid ``clknet_1_0_0_clk_dsp_root_regs`` the
same way, with the same V6 marker at (125.344, 82.816) um. Its extraction:

::

    pst eco: repaired slow setup WNS     18.0 ps  TNS        0.0 ps  hold WNS     15.5 ps  TNS        0.0 ps
    pst eco: repaired fast setup WNS    279.3 ps  TNS        0.0 ps  hold WNS      4.0 ps  TNS        0.0 ps

The cut step then moved the M7 piece of that net before its one-track
jog onto the other track, as it had on run 36's database:

::

    pst eco cuts: clknet_1_0_0_clk_dsp_root_regs, 5 markers in 123294 63077 127419 108016 before, 4 after, target marker found before: 1, groups 1 before, 1 after
    pst eco cuts: clknet_1_0_0_clk_dsp_root_regs (Lef58CutSpacingTable on V6 at 125344 82816 125376 82848): the piece on M7 at 125328 82832 moved onto the track at 125392 82832, 214 items, 218 before

The run's database change against run 35's route is the new buffer, the
two tree buffers at LVT, the one hold buffer and the wires of the changed
nets.

Final stage and sign-off
========================

From ``build/stage_times.txt``: ``eco`` 6,135 s (22:13 to 23:56 UTC),
``finish`` 510 s, ``timing-final`` and the pictures 299 s, then ``make
measure-ir_sources`` and ``signoff run signoff/pst.toml -j 10 --record``
beside ``make -k measure scan-shift handoff-check``, as ``make signoff``
runs them, from 00:10 UTC. The sign-off run ended after 30 min 21 s
(1,821 s) with

::

    SIGNOFF PASS pst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(``build/signoff_run.log``, cut into ``runs/reports/39-eco-excerpts.txt``
by ``scripts/release_excerpts.py``; figures in ``runs/signoff.csv``).
Routing passes 6 of 6 items with an empty violation list. Slack passes 45
of 45: hold +3.9 ps at FF in func and shift
(``u_coef.coarse_pending``, one of the four registers, to
``u_lms.w_final[137]/SI``, a scan path that missed hold by 0.53 ps on run
36's ECO route before the trim, +28.8 ps on run 35's route, and that the
hold step here found above 3 ps), setup +18.0 ps
at SS (``u_cache.u_extrap.g5_u[21]`` to ``u_cache.context_u_raw[29]``),
removal in shift +31.7 ps at FF. Clocks pass 13 of 13: the largest
register clock slew at TT is 55.03 ps at the SRAM clock pin
``u_cache.g_bank[2].u_d.u_macro/clk`` and 38.3 ps at the worst flop
(``u_ctrl.stokes_s_ref[46]``; ``timing/func/TT/sta.tsv``, ``register``
rows). lvs (7 of 7), drc (3 of 3), ir (0.67% on VDD, 0.72% on VSS),
electrical (13 of 13), bench (17 of 17), mutants, rtl, equiv, gatesim and
the other checks pass.

Worst slack by check in the sign-off run's timing (``sta.tsv`` of each
mode and corner), in ps:

===== ====== ======= ==== ======= ======== ============ ===========
mode  corner setup   hold removal recovery output setup output hold
===== ====== ======= ==== ======= ======== ============ ===========
func  SS     18.0    15.6 --      691.5    141.7        96.4
func  TT     218.1   10.1 --      750.0    230.4        67.2
func  FF     294.6   3.9  --      784.4    280.1        48.9
shift SS     3,939.6 15.6 56.6    4,352.8  4,286.1      99.1
shift TT     4,115.5 10.1 41.1    4,439.5  4,388.4      67.3
shift FF     4,207.6 3.9  31.7    4,487.0  4,450.4      49.8
===== ====== ======= ==== ======= ======== ============ ===========

Measurements
============

From ``build/measure`` on the final database with its SPEF:

================================ =============================================
measurement                      run 39
================================ =============================================
utilization                      53.22% of a 51,736.4 um2 core
clock tree (SS, 5% late derate)  registers 316.9 to 378.7 ps: insertion 378.7
                                 ps (limit 350, missed), skew 61.8 ps (limit
                                 80, met); the four registers of the clock
                                 slew repair are the latest (377.7 to 378.7
                                 ps), the next 376.4 ps
hold buffers                     3.46% of standard-cell area (604.6 of
                                 17,468.9 um2)
SLVT share                       6.37% of cells, 7.51% of area
scheduled offsets                cache SRAMs -104 to -84 ps at SS, their reads
                                 +45.7 ps (-67.4 without); buffer SRAMs -50
                                 to -43 ps at FF, hold at their inputs +25.7
                                 ps (-30.1 without); mean register arrival
                                 343.0 ps at SS
idle power                       27.44% of full load at SS (5.828 of 21.241
                                 mW, limit 15%, missed); 13.67% at TT (3.050
                                 of 22.313 mW)
scan shift                       12,250 scan flops in 16 chains, 15 of 800 or
                                 801 flops and one of 244; 1,606 bits
                                 shifted through and checked, 0 errors
                                 (``make scan-shift``, SCAN PASS)
================================ =============================================

The hand-off views were built from the final database and read back by
``make handoff-check``, which passed all 11 checks (GDS, abstract,
netlist, both SPEFs, both SDCs, four models). ``make measure`` ended with
exit 2 on its two missed targets, insertion delay and idle power at SS,
as in runs 35 to 38.

What is left
============

- Insertion delay: 378.7 ps against 350 ps (see the README's open items).
- Idle power at SS: 27.44% against 15%.
- Run 39 is assembled from release run 35's stages and this run's
  ``make final``; no single ``make signoff`` from an empty build has made
  it, so ``v1.0`` is not tagged.
