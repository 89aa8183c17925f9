=========================================================
38 Cut spacing step on run 37's route, and a sign-off run
=========================================================

Run 37 (``runs/37-leaf-clock-eco.rst``) ended ``SIGNOFF FAIL`` on one
router marker only: a V5 ``Lef58CutSpacingTable`` on
``clknet_leaf_7_clk_dsp_root_regs`` at (106.800, 106.080) um, which the
router laid the same way each time it routed that net. Run 38 is the ECO
rule's new last step, ``flow/eco_cuts.tcl`` (commit 0fdec13, with
``flow/eco_cuts_check.tcl``), on run 37's routed database, in run 35's
build folder on the same machine, followed by the final stage and the
whole sign-off run. Every stage before it, the ECO's two routes included,
is run 37's, and run 37's stages before the ECO are release run 35's
(``make signoff`` from an empty build at commit b15b46f).

The marker
==========

Run 37's record read the wire near the marker as two ``VIA56`` cuts with
an M5 and an M6 segment between the same two points, which looked
redundant. Decoded path by path (each path of the router's encoding is one
segment, one via or one patch), the wire is a jog between two M6 tracks:

::

    M6  y 106.064 um, x 105.900 to 106.812 um   (came up at x 105.900 from M5)
    VIA56 at 106.812, 106.064
    M5  x 106.812 um, y 106.064 to 106.128 um
    VIA56 at 106.812, 106.128
    M6  y 106.128 um, x 106.812 to 114.540 um

The two M6 tracks are one pitch (64 nm) apart, so the two cuts are 64 nm
apart and their gap is 32 nm; the V5 spacing table asks for 34 nm. Every
jog between neighbouring M6 tracks through M5 puts its cuts this close,
and the two cuts are not redundant: each carries the net from one track to
the other. The M6 track at y 106.128 um between x 105.900 and 106.812 um
held no other net's shape, and neither did the M5 track at x 105.900 um up
to y 106.128 um.

The cut step
============

``flow/eco_cuts.tcl`` reads the last ECO route's marker report. For a
cut spacing marker of one signal net that lies between the two cuts of
such a jog, it moves one of the two pieces on the upper layer onto the
other's track, from its far end; the pieces of the lower layer at that end
are lengthened or shortened to the new track and the via goes with them,
and the jog with its two vias goes away. A change is kept only if the
router's checker (``drt::check_drc``), run in a process of its own on the
database as it was and as changed, over the changed region and 2 um
around it, finds the marker gone and no marker that it did not find
before; if the wire reads back as written; and if its shapes form as many
connected groups as before. The checker reads the database once per
process: a first form that checked both states in one process read the
same marker after the change and was replaced before it wrote anything.

Run by hand with the Makefile's command on run 37's ``5_2_route.odb``
(21:26 UTC, 41 s), its lines in ``5_eco.txt``:

::

    pst eco cuts: clknet_leaf_7_clk_dsp_root_regs, 1 markers in 103877 103924 116556 108155 before, 0 after, target marker found before: 1, groups 1 before, 1 after
    pst eco cuts: clknet_leaf_7_clk_dsp_root_regs (Lef58CutSpacingTable on V5 at 106800 106080 106824 106112): the piece on M6 at 106812 106064 moved onto the track at 106812 106128, 356 items, 360 before
    pst eco cuts: 1 nets changed, written to 5_2_route.odb

The M6 piece now runs on the track at y 106.128 um from x 105.900 um, the
M5 piece at x 105.900 um runs up to that track, and the via there moved
with it. On a copy of run 37's database with a made-up V5 marker between
two cuts of the same net 128 nm apart, the step found no change that
passed (the checker did not find that marker, and one of the two moves
made a short with ``net19110`` on M6), stopped with an error and left the
database byte for byte as it was.

The later form of the step (commit 1f82e65) lets the far end of the moved
piece hold several lower pieces and the router's patches. On a copy of
run 37's routed database it wrote a database byte-identical to run 38's
``5_2_route.odb``. On run 36's ECO-routed database (kept from that run) it
mended the V6 marker of that run, a jog of ``clknet_1_0_0_clk_dsp_root_regs``
between the M7 tracks at x 125.328 and 125.392 um: the M7 piece from y
65.104 to 82.832 um moved onto the track at x 125.392 um, and the checker
read 5 markers in the region before and 4 after, none new.

Final stage and sign-off
========================

The first start of the final stage called the flow's own make without the
project's Makefile, so the sources of the new checkout kept their checkout
dates and it began a synthesis; it was stopped after 2 min 42 s, when it
had rewritten only ``clock_period.txt`` and ``1_1_yosys_canonicalize.rtlil``.
``scripts/source_times.py`` put the sources back to the build's dates,
those two files were dated back before ``1_2_yosys.v``, and the flow's dry
run then listed only the final stage's steps.

From ``build/stage_times.txt``: ``finish`` 592 s (21:30 to 21:40 UTC),
then ``make measure-ir_sources`` and ``signoff run signoff/pst.toml -j 10
--record`` beside ``make -k measure scan-shift handoff-check``, as ``make
signoff`` runs them. The sign-off run ended after 32 min 27 s (1,947 s)
with

::

    SIGNOFF PASS pst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(``build/signoff_run.log``, cut into ``runs/reports/38-eco-excerpts.txt``
by ``scripts/release_excerpts.py``; figures in ``runs/signoff.csv``).
Routing passes 6 of 6 items with an empty violation list; its note says
that nets of a non-default rule were held to the LEF's spacing. Slack
passes 45 of 45: hold +4.3 ps at FF in func and shift
(``u_stokes.solver.w0[25]`` to ``u_ctrl.writeback_pending/SI``), setup
+18.0 ps at SS (``u_cache.u_extrap.g5_u[21]`` to
``u_cache.context_u_raw[29]``), removal in shift +32.1 ps at FF. Clocks
pass 13 of 13: the largest register clock slew at TT is 55.03 ps at the
SRAM clock pin ``u_cache.g_bank[2].u_d.u_macro/clk`` and 39.3 ps at the
worst flop (``u_tap.preamble_length[2]``; ``timing/func/TT/sta.tsv``,
``register`` rows). lvs (7 of 7), drc (3 of 3), ir, electrical (13 of
13), bench (17 of 17), mutants, rtl, equiv, gatesim and the other checks
pass.

Worst slack by check in the sign-off run's timing (``sta.tsv`` of each
mode and corner), in ps:

===== ====== ======= ==== ======= ======== ============ ===========
mode  corner setup   hold removal recovery output setup output hold
===== ====== ======= ==== ======= ======== ============ ===========
func  SS     18.0    18.6 --      691.5    140.2        95.0
func  TT     218.1   10.6 --      750.0    230.4        67.2
func  FF     295.3   4.3  --      784.4    279.4        48.0
shift SS     3,931.8 18.6 56.8    4,353.2  4,285.8      98.9
shift TT     4,109.6 10.6 39.9    4,438.3  4,389.6      68.6
shift FF     4,205.3 4.3  32.1    4,487.2  4,450.2      49.5
===== ====== ======= ==== ======= ======== ============ ===========

Measurements
============

From ``build/measure`` on the final database with its SPEF:

================================ =============================================
measurement                      run 38
================================ =============================================
utilization                      53.22% of a 51,736.4 um2 core
clock tree (SS, 5% late derate)  registers 316.9 to 423.0 ps: insertion 423.0
                                 ps (limit 350, missed), skew 106.1 ps (limit
                                 80, missed); the four registers of the clock
                                 slew repair are the latest
hold buffers                     3.46% of standard-cell area (604.8 of
                                 17,469.0 um2)
SLVT share                       6.37% of cells, 7.51% of area
scheduled offsets                cache SRAMs -104 to -84 ps at SS, their reads
                                 +45.7 ps (-67.3 without); buffer SRAMs -50
                                 to -43 ps at FF, hold at their inputs +25.7
                                 ps (-30.2 without)
idle power                       27.48% of full load at SS (5.840 of 21.252
                                 mW, limit 15%, missed); 13.73% at TT
scan shift                       12,250 scan flops in 16 chains, 15 of 800 or
                                 801 flops and one of 244; 1,606 bits
                                 shifted through and checked, 0 errors
                                 (``make scan-shift``, SCAN PASS)
================================ =============================================

The hand-off views were built from the final database and read back by
``make handoff-check``, which passed all 11 checks (GDS, abstract,
netlist, both SPEFs, both SDCs, four models). Its first start, inside
``make -k measure scan-shift handoff-check``, was stopped at 22:31 UTC
while it wrote the views, to leave the machine's memory to run 39's ECO
route; the measurements and the scan shift had ended. It ran again on
its own from 23:59 UTC. The flow's routed timing report
(``make timing-final``) and the pictures were made after the sign-off run,
at 23:05 UTC.

What is left
============

- Skew and insertion. The four registers of the clock slew repair hang one
  buffer stage below their old leaf net (run 37's form of the repair) and
  are the latest at SS, so skew is 106.1 ps against 80 ps and insertion
  423.0 ps against 350 ps. Run 39 is the repair's sibling form with the
  hold-buffer and cut steps on run 35's route.
- Idle power at SS stays over 15% (see the README's open items).
