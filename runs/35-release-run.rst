==============================================================
35 Release run of the extrapolator mend: layout and sign-off
==============================================================

``make signoff`` from an empty build folder on a clean clone of the
repository at commit b15b46f, beside the locked limits, with ``build/`` a
link to an empty folder and 14 threads (``NUM_CORES``), started at 02:49
UTC. The flow reads what it read in run 34 at 6e0a0c7 (the clock schedule
file's two added columns are read by the measurements only), so run 35
repeats run 34 and carries it on past the detailed route that run 34 did
not finish (``runs/34-release-run.rst``).

Stages
======

From ``build/stage_times.txt``:

============= =========== =================================================
stage         wall time   note
============= =========== =================================================
synth         4 min 57 s  124,554 cells, as in run 34
floorplan     2 min 5 s
place         22 min 14 s setup at SS on ideal clocks -58.4 ps, TNS
                          -4,955.6 ps; hold at FF -0.3 ps; as in run 34
cts           28 min 25 s the same tree as run 34: 29 of 36 delay buffers
                          downsized, registers 346.1 to 419.8 ps after 6
                          gates were delayed, 6,169 hold buffers
grt           1 h 33 min  pin access 6 min 33 s, global route 12 min 21 s
                          with no overflow (945,177 um of wire); hook 72 min
                          4 s: setup at SS -36.7 ps before repair and +8.9
                          ps after it, hold at FF -10.4 ps before and +14.0
                          ps after (+19.5 ps at SS), 2,124 hold buffers in
                          two rounds; registers 335.3 to 408.7 ps (73.4
                          ps); as in run 34
route         1 h 57 min  detailed route to 0 violations (29,428 after the
                          first pass, 3,588 after the 1st optimization
                          iteration, 0 after the 7th), peak 43.8 GB at
                          14 threads; run 33's took 1 h 21 min
eco           11 min 17 s on the routed database's own extraction: setup
                          at SS +18.0 ps, hold at FF +5.3 ps (+18.6 ps at
                          SS), in the flow's view with the tester inputs'
                          20 ps hold allowance; no threshold swap was
                          needed, so the ECO left the database as routed
finish        15 min 8 s  fill, final report (13 min 15 s) and GDS
ir_sources    7 s         the chip's M8 crossings as the IR feed points
signoff       50 min 29 s ``signoff run signoff/pst.toml -j 10 --record``,
                          07:44:23 to 08:34:52 UTC (below)
sum to the    4 h 54 min  synthesis to ``finish`` (run 33: 4 h 8 min)
GDS
sum to the    5 h 45 min  synthesis to the end of the sign-off run (run 33:
verdict                   5 h 17 min)
============= =========== =================================================

Every figure up to the tree equals run 34's, so the flow repeats itself
from an empty build at a fixed thread count; run 34's stage times differ
(its tree stage took 20 min 38 s).

Order of the last steps
=======================

``make signoff`` runs the final stage's timing report and pictures before
the sign-off run. To reach the verdict sooner, ``make signoff`` was
stopped once ``finish`` had written the final database, and its remaining
steps were run by hand in the clone with the same commands and
``scripts/timed.sh``: ``make measure-ir_sources`` and the copy of its
feed points to ``signoff/pst_ir_sources.toml``, then ``signoff run
signoff/pst.toml -j 10 --record`` beside ``make -k measure scan-shift
handoff-check``, followed by ``make timing-final`` and the three
pictures. No input of any step changed.

Sign-off
========

The sign-off run ended after 50 min 29 s with ``SIGNOFF FAIL pst (not
signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (``build/signoff_run.log``, cut into
``runs/reports/35-release-excerpts.txt`` by ``scripts/release_excerpts.py``;
its figures in ``runs/signoff.csv``). Every check but clocks passed: slack
(45 of 45), routing (6 of 6), lvs (7 of 7, no short), drc, ir (0.67% on
VDD, 0.72% on VSS), electrical, bench (17 of 17), mutants (the same six
survivors), rtl, equiv and gatesim among them. Clocks failed:

::

  FAIL  clocks       11 of 13 items passed, 2289 s
          fail slew/func/TT: 69.342 ps (at most 60), u_coef.coarse_pending$_SDFFE_PP0P_/CLK; 2 of 12254 pins over
          fail slew/shift/TT: 69.342 ps (at most 60), u_coef.coarse_pending$_SDFFE_PP0P_/CLK; 2 of 12254 pins over

The two pins are ``u_coef.coarse_pending`` (69.34 ps at TT, 73.97 ps at SS,
68.25 ps at FF) and ``u_ctrl.writeback_pending`` (67.95 ps at TT), from
the ``register`` rows of ``timing/func/CORNER/sta.tsv``. Both hang on
``clknet_leaf_7_clk_dsp_root_regs``, a leaf of the ungated ``clk_dsp``
register tree. Read from ``6_final.odb``: its buffer
``clkbuf_leaf_7_clk_dsp_root_regs`` (``BUFx16f``, SLVT) stands at x 87.5
um, y 100.4 um; 26 of its 30 registers lie at x 75.0 to 84.9 um, and four
far from it: ``u_ctrl.context_state[1:0]`` at x 122.6 and 124.5 um (59.9
ps at TT, under the limit), ``u_ctrl.writeback_pending`` at x 151.5 um and
``u_coef.coarse_pending`` at x 167.9 um. The tree builder clustered them
into that leaf, and the flow checks no clock slew tighter than the
Liberty limits (the tree hook's 45 ps bound covers only the delay
buffers that it downsizes), so nothing repaired it. Run 33 failed the same
check at ``u_coef.coef_valid`` (60.75 ps).

Worst slack by check in the sign-off run's timing (``timing/MODE/CORNER/sta.tsv``
of ``build/signoff/pst``), in ps:

===== ====== ======= ==== ======= ======== ============ ===========
mode  corner setup   hold removal recovery output setup output hold
===== ====== ======= ==== ======= ======== ============ ===========
func  SS     18.0    18.6 --      691.5    141.6        96.4
func  TT     218.1   12.4 --      750.0    230.4        67.2
func  FF     294.8   6.0  --      784.4    279.9        48.6
shift SS     3,933.3 18.6 58.3    4,354.7  4,284.3      97.4
shift TT     4,109.0 12.4 39.3    4,437.7  4,390.3      69.2
shift FF     4,204.3 6.0  31.1    4,486.2  4,451.2      50.5
===== ====== ======= ==== ======= ======== ============ ===========

The worst setup path is the extrapolator's G5 into the burst context
(``u_cache.u_extrap.g5_u[21]`` to ``u_cache.context_u_raw[29]``), the worst
hold path a scan path from ``u_ctrl.u_slots.queue[6][28]`` to
``u_grant.event_time[13]/SI``. The flow's ECO had read +18.0 ps and +5.3 ps
on the same database. Run 33's three timing misses are gone: func setup
(-1.5 ps there), shift removal at the reset synchroniser from ``rst_n``
(-6.3 ps there, +58.3 ps at SS here) and shift hold from ``scan_in``.

Measurements
============

From ``build/measure`` (``make -k measure``) on the final database with
its SPEF:

================================ =============================================
measurement                      run 35
================================ =============================================
utilization                      53.22% of a 51,736.4 um2 core (target 54% +/- 1)
clock tree (SS, 5% late derate)  registers 316.9 to 389.0 ps: insertion 389.0
                                 ps (limit 350, missed), skew 72.1 ps (limit 80)
hold buffers                     3.46% of standard-cell area (604.6 of
                                 17,468.6 um2); 0 on the crossing's cut paths
SLVT share                       6.37% of cells, 7.51% of area
scheduled offsets                the table in the integration notes,
                                 *Scheduled offsets*; every pin within
                                 +/-150 ps at SS and at FF
idle power                       27.45% of full load at SS (5.830 of 21.242
                                 mW, limit 15%, missed); 13.68% at TT (3.054 of
                                 22.317 mW)
scan shift, hand-off views       not finished when this record was committed
================================ =============================================

Offsets
=======

The buffer SRAM input hold, which read -9.9 ps at FF on run 34's global-route
database with placement parasitics, reads +25.7 ps with the offset and
-30.2 ps without it on run 35's final SPEF (``u_tap.beat[72]`` to
``u_tbuf.g_bank[1].u_sram.u_macro/wd_in[8]``). The cache reads keep +45.7 ps
of setup at SS with their offset (-67.3 ps without). The tap's writes into
the buffer SRAMs keep 132.9 ps of setup with the offset.
