===============================================================
37 Clock slew ECO from the leaf net, with hold buffers after it
===============================================================

Run 36 (``runs/36-clock-slew-eco.rst``) cleared release run 35's clock slew
miss but ended ``SIGNOFF FAIL`` on hold (-0.40 ps at FF) and on one router
marker: its repair drove the new buffer from the net above the leaf
buffer, so the four moved registers' clock came about 29 ps earlier at FF.
Run 37 is ``make eco`` on release run 35's routed database again (the
build's ``5_2_route_drt.odb``, which run 36 had left as it was and which
equals the copy kept before run 36 byte for byte), in run 35's build
folder on the same machine, at 14 threads, with the repair's buffer driven
by the old leaf
net (commit bc39e37), followed by the final stage and the whole sign-off
run. The stages before the ECO are run 35's (flow inputs unchanged up to
the route).

First ECO route: the clock slew repair
======================================

``flow/eco.tcl`` read run 35's routed extraction (setup +18.0 ps at SS,
hold +5.3 ps at FF; no threshold swap needed) and ``flow/eco_clock.tcl``
found the same four register clock pins as in run 36:

::

    pst eco clock: worst register clock slew 74.0 ps over 12254 pins, 1 nets over 55.0 ps
    pst eco clock: clkbuf_slew_0_clknet_leaf_7_clk_dsp_root_regs (BUFx8_ASAP7_75t_SL) driven by clknet_leaf_7_clk_dsp_root_regs, at 145.38 105.84 um, span 56.9 um
    pst eco clock: clkbuf_slew_0_clknet_leaf_7_clk_dsp_root_regs placed at 145.044 105.570 um
    pst eco: 2 nets to route again

Only the leaf net and the new net were routed again (``make eco`` took
3,517 s in all, 16:05 to 17:04 UTC, the router's two passes most of it). The router
read 664 markers after its first pass and 658 after its second: 657 metal
spacing markers on M1 and M2, each naming a clock net of the tree's
non-default rule against a supply rail (571), an instance's shape (49) or
another net (37), as many as in run 36, and one V5
``Lef58CutSpacingTable`` on the routed net
``clknet_leaf_7_clk_dsp_root_regs`` at (106.800, 106.080) um.

On the ECO route's extraction the largest register clock slew was 45.4 ps
at SS (74.0 ps before). The four registers now hang one stage below their
old leaf net: the paths launched from them keep their hold, and the paths
into them lost 16 to 21 ps of it at FF against run 35's route:

::

    pst eco: repaired fast setup WNS    279.5 ps  TNS        0.0 ps  hold WNS     -3.1 ps  TNS       -3.1 ps
    u_ctrl.context_state[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  278.71  275.59   -3.12 (VIOLATED)
    u_ctrl.writeback_pending$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  277.64  278.97    1.34 (MET)
    u_ctrl.context_state[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  278.73  280.63    1.90 (MET)

On run 35's route these three had +17.8, +17.2 and +23.2 ps (a timing
read of run 35's database and extraction at the start of this run). The
trim (``flow/eco_trim.tcl``) tried the new buffer and the leaf buffer one
threshold slower; each made hold worse (-6.8 and -6.5 ps) and was taken
back. The final stage (522 s) and a sign-off run followed on this
database. Its slack check confirmed the flow's figure, ``fail
hold/func/FF: -0.003118 ns (at least 0), u_lms.symbols[5][4]$_DFF_P_/QN to
u_ctrl.context_state[0]$_DFF_P_/SI`` (the same in shift), and 19 other
checks had passed (lvs 7 of 7, electrical, gatesim among them) when that
sign-off run was stopped at 17:28 UTC, before its clocks, routing and drc
checks ended, to make room for the second ECO route.

Hold buffers and the second ECO route
=====================================

``flow/eco_hold.tcl`` (commits bc39e37 and a250598) reads the ECO route's
database and extraction and puts one hold buffer in front of each
register or macro input under 3 ps whose setup keeps 30 ps.
``flow/eco_markers.tcl`` (a250598) takes the wires off the nets that a
router marker names alone or with other signal nets, metal spacing on M1
and M2 left out. Both were run by hand with the Makefile's commands on the
first ECO route's database, and the ECO route's command then ran again:

::

    pst eco hold: hold27922 (BUFx2_ASAP7_75t_L) in front of u_ctrl.context_state[0]$_DFF_P_/SI, hold -3.12 ps, setup 709.3 ps, driven by net24201
    pst eco hold: hold27923 (BUFx2_ASAP7_75t_L) in front of u_ctrl.writeback_pending$_SDFFE_PP0P_/D, hold 1.34 ps, setup 407.1 ps, driven by _017664_
    pst eco hold: hold27924 (BUFx2_ASAP7_75t_L) in front of u_ctrl.context_state[1]$_DFF_P_/SI, hold 1.90 ps, setup 698.6 ps, driven by net24181
    pst eco hold: 3 hold buffers added, 0 endpoints left to sign-off, 6 nets to route again
    pst eco markers: clknet_leaf_7_clk_dsp_root_regs (Lef58CutSpacingTable on V5), wires taken off

Three starts of these steps did not reach the final stage. The first hold
step stopped on its call of ``insert_buffer``, which wants one Liberty
cell where each corner's library holds one (STA-0116), before it changed
anything. The second gave the new nets no guides, and its route (two
passes, 33 min) left them unrouted and wrote nothing; it did keep the V5
marker on the leaf net through both passes. A first marker step, after the
third hold step, also took the 37 net-to-net spacing markers on M1 and M2
and chose 61 nets, clock roots among them; it was stopped before its
route, and the hold step ran again.

The route (``make eco``'s command, 18:40 to 19:24 UTC with extraction and
reports) laid the seven nets, the leaf net among them:

::

    [INFO DRT-0199]   Number of violations = 664.
    [INFO DRT-0199]   Number of violations = 658.
    pst eco: repaired slow setup WNS     18.0 ps  TNS        0.0 ps  hold WNS     18.6 ps  TNS        0.0 ps
    pst eco: repaired fast setup WNS    279.5 ps  TNS        0.0 ps  hold WNS      4.0 ps  TNS        0.0 ps

Hold at FF is now +4.0 ps (``u_ctrl.writeback_pending/SI``), and
``u_ctrl.context_state[0]/SI`` reads +6.5 ps. The leaf net came out of its
new route with the same V5 marker at (106.800, 106.080) um: the route of
that net is the same each time. Its wire holds two ``VIA56`` cuts 64 nm
apart at x 106.812 um (y 106.064 and 106.128 um), with an M5 and an M6
segment between the same two points, so the pair looks redundant (read
from the decoded wire; no edit was tried).

Final stage and sign-off
========================

From ``build/stage_times.txt``: the second ECO route 2,623 s (18:40 to
19:24 UTC, with the hold and marker steps' 343 s before it), ``finish``
547 s, then ``make measure-ir_sources`` and ``signoff run signoff/pst.toml
-j 10 --record`` beside ``make -k measure scan-shift handoff-check``, as
``make signoff`` runs them, from 19:33 UTC. The sign-off run ended after
38 min 18 s with ``SIGNOFF FAIL pst (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (``build/signoff_run.log``, cut into
``runs/reports/37-eco-excerpts.txt`` by ``scripts/release_excerpts.py``;
figures in ``runs/signoff.csv``):

::

  FAIL  routing      5 of 6 items passed, 2276 s
          fail rules/Lef58CutSpacingTable/V5: 1 in .../signoff/pst/routing/violations.txt: clknet_leaf_7_clk_dsp_root_regs at 106.812 106.096 um
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Routing fails on the one V5 cut spacing of the leaf net that both ECO
routes laid (above); the 657 M1 and M2 spacing markers of the router are
not in its list, and its note says that it holds nets of a non-default rule
to the LEF's spacing. Slack passes (45 of 45 items): hold +4.0 ps at FF in func and shift
(``u_stokes.solver.w0[25]`` to ``u_ctrl.writeback_pending/SI``), setup
+18.0 ps at SS (``u_cache.u_extrap.g5_u[21]`` to
``u_cache.context_u_raw[29]``), removal in shift +31.4 ps at FF. Clocks
pass (13 of 13): the largest register clock slew at TT is 55.03 ps at the
SRAM clock pin ``u_cache.g_bank[2].u_d.u_macro/clk`` and 39.3 ps at the
worst flop (``u_tap.preamble_length[2]``; ``timing/func/TT/sta.tsv``,
``register`` rows). drc (3 of 3), lvs (7 of 7), ir, electrical (13 of 13),
bench (17 of 17), mutants, rtl, equiv, gatesim and the other checks pass.

Worst slack by check in the sign-off run's timing (``sta.tsv`` of each
mode and corner), in ps:

===== ====== ======= ==== ======= ======== ============ ===========
mode  corner setup   hold removal recovery output setup output hold
===== ====== ======= ==== ======= ======== ============ ===========
func  SS     18.0    18.6 --      691.5    140.2        95.0
func  TT     218.1   10.4 --      750.0    230.4        67.2
func  FF     295.3   4.0  --      784.4    279.4        48.0
shift SS     3,931.8 18.6 56.8    4,353.2  4,285.8      98.9
shift TT     4,109.6 10.4 39.9    4,438.3  4,389.6      68.6
shift FF     4,204.6 4.0  31.4    4,486.5  4,450.9      50.2
===== ====== ======= ==== ======= ======== ============ ===========

Measurements
============

From ``build/measure`` on the final database with its SPEF:

================================ =============================================
measurement                      run 37
================================ =============================================
utilization                      53.22% of a 51,736.4 um2 core
clock tree (SS, 5% late derate)  registers 316.9 to 423.2 ps: insertion 423.2
                                 ps (limit 350, missed), skew 106.3 ps (limit
                                 80, missed); the four moved registers are
                                 the latest (422.4 to 423.2 ps), the next
                                 376.8 ps
hold buffers                     3.46% of standard-cell area (604.8 of
                                 17,469.0 um2); 0 on the crossing's cut paths
SLVT share                       6.37% of cells, 7.51% of area
scheduled offsets                cache SRAMs -104 to -84 ps at SS, their reads
                                 +45.7 ps (-67.3 without); buffer SRAMs -50
                                 to -43 ps at FF, hold at their inputs +25.7
                                 ps (-30.2 without)
idle power                       27.48% of full load at SS (5.840 of 21.253
                                 mW, limit 15%, missed); 13.73% at TT
scan shift                       12,250 scan flops in 16 chains, 15 of 800 or
                                 801 flops and one of 244; 1,606 bits
                                 shifted through and checked, 0 errors
                                 (``make scan-shift``, SCAN PASS)
================================ =============================================

What is left
============

- Routing. The leaf net's route is the same each time it is laid, and
  with it the V5 cut pair at x 106.812 um; two router passes on the routed
  net did not mend it either. A route of that net with other guides, or a
  scripted edit of its wire that takes out the redundant cut with its M5
  or M6 segment, is next; either needs a new final stage and sign-off run.
- Skew. Hold is met, but the four registers now sit one buffer stage below
  their old leaf net and are the latest at SS, 423.2 ps, 34 ps after run
  35's latest register (389.0 ps): skew 106.3 ps against 80 ps (62.0 ps in run 36, 72.1 ps in run
  35), insertion 423.2 ps. The sibling buffer of run 36 brought them 29 ps
  early at FF and broke hold; this one brings them late and breaks skew.
  The registers' clock needs a place between the two, or the tree builder
  needs a bound on clock slew so that no leaf reaches that far (a new
  layout from the tree stage).
- The hold buffers of ``flow/eco_hold.tcl`` stay in this database (three
  ``BUFx2_ASAP7_75t_L`` on the paths into the moved registers).

Run 37 is not signed off; run 27 stays the design of record.
