========================================================================
34 Layout pass of the extrapolator mend: synthesis study and release run
========================================================================

The extrapolator now normalizes every entry whose ``u_raw`` is not zero
(the prescale, *Extrapolator*, Arithmetic), the flow clocks each SRAM group
at its scheduled offset before the tree, the tester inputs carry a 20 ps
hold allowance in the flow, and the tree's delay buffers keep their loads'
slew within 45 ps. This record covers the three release runs started on
these changes, the synthesis study that the first two led to, and how far
the third came.

Each run was ``make signoff`` on a clean clone of the repository beside the
locked limits, with ``build/`` a link to an empty folder, at 14 threads
(``NUM_CORES``).

Attempts stopped in the tree stage
==================================

================ =========== ====================================================
commit           stopped     reason
================ =========== ====================================================
332477d          tree stage  placement read -105.4 ps of setup at SS (TNS
                 (repair)    -20,086.3 ps) on ideal clocks; repair after the tree
                             stalled at -106.7 ps for over 470 iterations on
                             ``u_stokes.sums.power[27]``, a 26-level path from
                             ``beat_y[0]`` whose RTL had not changed
9f00f9a          tree stage  the prescale moved to G6 (the squares' carry-save rows
                 (repair)    shifted there); placement read -132.4 ps (TNS
                             -11,454.9 ps), every one of the worst paths from
                             ``g6_raw`` through the squares and the row shift
                             to ``g7_square_rows``
================ =========== ====================================================

For comparison, run 24's placement read -71.0 ps of setup with -815.6 ps of
TNS (``runs/reports/24-place-modes.txt``).

Synthesis study
===============

The Stokes path of the first attempt pointed at synthesis, not at the
extrapolator. ``flow/synth.tcl`` maps with ABC against a 580 ps budget
(``PST_ABC_DELAY``): a first mapping, then rounds of ``&st; &syn2; &if -g
-K 6; &synch2; &nf``. Where the budget cannot be met, ``&nf`` maps every
path against the best delay that it reaches, so the worst path of each
round sets the slack of the whole netlist. Each form was synthesized on its
own (``make synth`` in a clone, ``YOSYS_FLAGS`` empty so that ABC's output
reaches the log, ``&nf -v`` and ``stime -p`` added there, which print and
change no mapping), and its netlist was timed in OpenSTA at SS without
wires (the worst register path outside the SRAM reads, whose clock offsets
that run does not model):

============================== ====== ====================== ========== =========== =======
RTL form                       rounds mapper's best delay    ABC final  worst path  cells
                                      by round (units)       delay (ps) slack (ps)
============================== ====== ====================== ========== =========== =======
before the mend (d8b8afb)      5      20, 18, 19, 20, 22, 21 672.1      132.0       128,693
norm shifted in G7 (332477d)   5      not printed            791.6      36.5        128,725
rows shifted in G6 (9f00f9a)   5      21, 18, 19, 20, 23, 24 758.3      43.1        128,462
norm shifted in G7, no zero    5      21, 17, 19, 20, 20, 21 706.8      not timed   129,592
select (6e0a0c7)
the same                       1      21, 17                 578.7      240.6       124,554
============================== ====== ====================== ========== =========== =======

The first round gives the best delay in every form, and the later rounds
raise it by up to a third without reducing area (on the G6 form, 11,350
units of area after recovery in the first round and 11,594 after the
fifth). So the
five rounds made the netlist's timing hang on where their restructuring
happened to land, and an RTL change in one unit moved the Stokes sums and
the loop by up to 100 ps. With one round (``PST_ABC_ROUNDS = 1``) ABC meets
its budget and the netlist has 240.6 ps of slack before wires. Cells are
counted from the synthesis report (``synth_stat.txt``); the form before
the mend was synthesized twice and gave the same netlist figures both
times. The RTL
form of 332477d is kept, without the zero select in G7 (a zero entry keeps
its zero norm and takes the half-length identity, bit for bit as the model
has it).

Release run at 6e0a0c7
======================

``make signoff`` from the empty folder at commit 6e0a0c7, started at
23:57 UTC. Stage times from ``build/stage_times.txt``:

============= =========== =================================================
stage         wall time   note
============= =========== =================================================
synth         4 min 8 s   124,554 cells (one ABC round; run 33: 11 min 17 s)
floorplan     1 min 39 s
place         19 min 47 s setup at SS on ideal clocks -58.4 ps, TNS
                          -4,955.6 ps; hold at FF -0.3 ps
cts           20 min 38 s 29 of 36 delay buffers downsized; registers 346.1
                          to 419.8 ps after 6 gates were delayed (73.7 ps);
                          repair left setup at -0.64 ps (TNS -0.75 ps) and
                          hold at +5.4 ps, with 6,169 hold buffers
grt           1 h 9 min   pin access 7 min 9 s, global route 10 min 40 s with
                          no overflow (945,177 um of wire); hook 50 min 28 s:
                          setup at SS -36.7 ps before repair and +8.9 ps
                          after it, hold at FF -10.4 ps before and +14.0 ps
                          after (+19.5 ps at SS), 2,124 hold buffers in two
                          rounds; registers 335.3 to 408.7 ps (73.4 ps)
route         --          detailed route started at 01:53 UTC and stopped
                          unfinished at about 02:15 UTC; its build folder
                          was lost, so the run was not resumed
============= =========== =================================================

The worst paths at placement are the extrapolator's G8 (``g8_norm[23]`` to
``g9_scaled_sum``, the seed table into the ``a * y0`` rows, -58.4 ps),
repaired at the tree. Run 33's tree stage had stopped setup repair at
-27.5 ps.

At the end of global route run 33 stood at -25.6 ps of setup (one loop
path that its repairs could not close) and +8.8 ps of hold; run 34 met
setup with 8.9 ps to spare and kept 14.0 ps of hold at the fast corner,
the tester inputs' 20 ps allowance included in the flow's view. Whether the
detailed route keeps these margins, and the sign-off verdict, are open.

The flow's SDC read the clock schedule before the tree: -100 ps on the 12
cache macros and -60 ps on the 4 buffer macros. After the tree the buffer
macros came out later than planned (their gate copies' arrivals 311.2 and
322.5 ps against a target of 304.7 ps).

Scheduled offsets on the global-route database
==============================================

``scripts/measure/clock_offsets.tcl`` on ``5_1_grt.odb`` with placement
parasitics (no SPEF exists before the route), the flow SDC, each corner in
a run of its own; setup at SS, hold at FF, in ps. These are early figures:
the table that the integration notes need comes from the final database
and its SPEF.

=============== ======================== ========== =========== ========
sinks           paths                    slack with with, ideal without
=============== ======================== ========== =========== ========
12 cache SRAMs  reads, setup (served)    15.8       -2.1        -112.2
(-127 to -70 at writes, setup            41.3       28.8        113.3
SS, -104 to -47 reads, hold              110.0      97.6        183.4
at FF)          writes, hold             47.9       29.8        -58.5
4 buffer SRAMs  reads, setup             350.5      324.8       296.4
(-43 to -28 at  writes, setup            168.1      142.4       163.9
SS, -21 to -8   reads, hold              223.1      205.0       222.3
at FF)          inputs, hold (served)    -9.9       -27.9       -38.1
=============== ======================== ========== =========== ========

The offset of each row is its pins' latency less the mean register
latency (409.6 ps at SS, 292.4 ps at FF). The cache offset gains 110.1 ps on its reads
(the last two columns) and also serves the hold at the cache macros'
inputs, which fails by 58.5 ps without it; it costs its writes 84.5 ps of
setup, which they have. The buffer SRAMs came out 17 to 32 ps later than
the planned -60 ps. Their input hold, the path their offset serves, gains
10.2 ps from it and still reads -9.9 ps at FF on these parasitics
(``u_lms.read_symbol[10]`` to ``u_tbuf.g_bank[0].u_sram.u_macro/addr_in[7]``),
while the flow's own view on global-route parasitics read +14.0 ps of hold
over the whole design after repair. Which of the two the routed extraction
confirms is open. The tap's writes into the buffer SRAMs keep 168.1 ps of
setup with the offset (163.9 ps without).

Open
====

- The detailed route, the ECO, the final stage, the sign-off run and the
  project's measurements of this run did not finish. Release run 35
  (``runs/35-release-run.rst``) repeats the pass from an empty build at
  b15b46f, where the flow reads what it read at 6e0a0c7 (the schedule
  file's two added columns are read by the measurements only).
- Placement picture: ``runs/images/placed-34.png`` (the flow's
  ``3_place.png``, scaled to 900 pixels wide with ImageMagick).
