# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![units of the design of record's layout](runs/images/units-39.png)

*Run 39's final layout, the design of record, 294.6 x 184.1 um (`make units-image`): cache and
extrapolator green, Stokes estimator yellow, LMS loop cyan, write-back
magenta, coefficient output red, control dark green, grant, tap and
training buffer purple, packet handler blue; the outlined rectangles are
the 12 cache SRAMs (right) and the 4 training-buffer SRAMs (left). Each
unnamed logic cell takes the unit of the nearest flop that it feeds; the
clock tree is not drawn.*

**Status: signed off. Run 39, `make final` on release run 35's routed
database with the ECO's clock slew repair driven from the net above the
leaf buffer, a hold buffer and the cut spacing step, ended `SIGNOFF PASS
pst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record` with the flow of commit 0c8f0df, and meets clock skew (61.8
ps, limit 80).** Run 39 is the design of record. Its insertion delay
(378.7 ps, limit 350) and idle power (27.44% at SS, limit 15%) miss the
project's own targets (see Targets and Open items). Entries whose extrapolated
length `|u_raw|^2` lies below 0.25 used to leave unnormalized (type 0 at
twice `u_raw`, type 1 off unit length through the burst context). The
extrapolator now shifts the four parts by a common power of two before it
normalizes, and a zero entry comes out as the identity (commit 6e0a0c7;
the top bench's `small_entries` run and the unit bench's extrapolator sweep
fail on the RTL before it). Runs 35 to 39 are built from the mended RTL;
every layout before run 35, run 27 and run 33 included, was built from the
RTL before the mend.

The layout pass is release run 35 (`runs/35-release-run.rst`), `make
signoff` from an empty build at commit b15b46f, whose flow reads what it
read at 6e0a0c7. It repeats release run 34 (`runs/34-release-run.rst`),
which was stopped in its detailed route, figure for figure up to global
route. Two earlier starts on the mend were stopped in the tree stage, and
the synthesis study that followed found that ABC's later restructuring
rounds raised the best delay of its mapper by up to a third while area
recovery relaxed every path to it; the flow now maps with one round
(`PST_ABC_ROUNDS`), which meets ABC's 580 ps budget. Run 35's stages
(placement picture `runs/images/placed-34.png`, the same placement):

| stage | setup at SS | hold | note |
|---|---|---|---|
| synthesis | -- | -- | 124,554 cells (run 33: 128,677) |
| placement, ideal clocks | -58.4 ps (TNS -4,955.6 ps) | -0.3 ps at FF | worst path the extrapolator's G8 |
| clock tree, after repair | -0.64 ps | +5.4 ps | 6,169 hold buffers; registers 346.1 to 419.8 ps |
| global route, after repair | +8.9 ps | +14.0 ps at FF | no overflow; run 33 stood at -25.6 ps and +8.8 ps here |
| detailed route | -- | -- | 0 violations after 1 h 57 min (peak 43.8 GB) |
| ECO, on the routed extraction | +18.0 ps | +5.3 ps at FF | no swap needed; run 33 read -1.5 ps of setup here |
| final stage | -- | -- | GDS written 4 h 54 min after the start |
| sign-off run | +18.0 ps | +6.0 ps at FF | `SIGNOFF FAIL`, 27 passed; clocks fail: clock slew 69.3 ps at TT on 2 of 12,254 register clock pins (limit 60) |

Up to the ECO, the setup and hold figures are the flow's view
(`flow/route_repair.tcl`, `flow/eco.tcl`): the flow SDC, both corners in
one session, the tester inputs' 20 ps hold allowance included; the last row
is the sign-off run's own timing. Routed picture `runs/images/routed-35.png`,
estimated congestion `runs/images/congestion-35.png`, report excerpts
`runs/reports/35-release-excerpts.txt`.

Run 36 (`runs/36-clock-slew-eco.rst`, commits eda605f to ffea39c, run 35's
build folder) is `make eco` on run 35's routed database with a clock slew
repair added (`flow/eco_clock.tcl`): the four registers that the tree
builder had hung 35 to 80 um from their leaf buffer now have a leaf buffer
of their own beside them, a sibling of the old one. The three changed
clock nets were routed again (two router passes, 1 h 23 min, 658 router
markers left, of which sign-off's routing check found one, a V6 cut
spacing on a routed clock net),
and the final stage and the whole sign-off run followed. The largest
register clock slew at TT is now 55.0 ps, at an SRAM clock pin (69.34 ps
in run 35); among the flops' it is well below. The new buffer hangs one
level higher in the tree, so the four registers' clock comes about 29 ps
earlier at FF, and the scan path from `u_ctrl.writeback_pending` to
`u_ctrl.loop_w0[62]/SI`, a plain wire, lost its hold margin: -5.0 ps on
the ECO route's extraction, -0.4 ps after the new buffer and its driving
tree buffer were moved to LVT (`flow/eco_trim.tcl`; the flow holds no RVT
cells for a further step), and -0.40 ps in sign-off. Setup stays +18.0 ps
at SS; insertion fell to 378.9 ps and skew to 62.0 ps. Routed picture
`runs/images/routed-36.png`, excerpts `runs/reports/36-eco-excerpts.txt`.

Run 37 (`runs/37-leaf-clock-eco.rst`, commits bc39e37 and a250598, run
35's build folder and run 35's routed database) drives the repair's
buffer from the old leaf net instead, so the four registers hang one stage
below it. Clock slew stays met (55.03 ps at TT at an SRAM pin, 39.3 ps at
the worst flop), and the paths launched from them keep their hold, but the
paths into them lost 16 to 21 ps of hold at FF and read -3.1 ps on the ECO
route's extraction (sign-off on that database read -3.118 ps and was
stopped). A new step puts a hold buffer in front of each input still under
3 ps (`flow/eco_hold.tcl`, three buffers) and another takes the wires off
nets that a router marker names alone (`flow/eco_markers.tcl`, the leaf
net with its V5 cut spacing); the ECO route then ran again on seven nets.
Hold is +4.0 ps at FF and setup +18.0 ps at SS in sign-off, and everything
but routing passes: the leaf net came back with the same V5 cut pair at
106.812, 106.096 um. The four registers are now the latest at SS, 423.2
ps against 376.8 ps for the next, so skew is 106.3 ps and insertion 423.2
ps. Routed picture `runs/images/routed-37.png`, excerpts
`runs/reports/37-eco-excerpts.txt`.

Run 38 (`runs/38-cut-step.rst`, commit 0fdec13, run 35's build folder and
run 37's routed database) adds the ECO rule's last step, `flow/eco_cuts.tcl`.
Run 37's V5 marker sat between the two cuts of a jog from one M6 track to
the next (the cuts 64 nm apart, a 32 nm gap against the table's 34 nm),
not between redundant cuts as run 37's record read it. The step moved the
M6 piece before the jog onto the other track, and the router's checker
read 1 marker in the region before and 0 after. The final stage and the
whole sign-off run followed: `SIGNOFF PASS pst: 28 passed`, routing 6 of
6 with no violation, hold +4.3 ps at FF, setup +18.0 ps at SS, clock slew
55.03 ps at TT (an SRAM pin; 39.3 ps at the worst flop). Skew and
insertion are run 37's (106.1 ps and 423.0 ps). Routed picture
`runs/images/routed-38.png`, excerpts `runs/reports/38-eco-excerpts.txt`.

Run 39 (`runs/39-sibling-clock-eco.rst`, the flow of commit 0c8f0df, a build folder of
its own holding run 35's stages and run 35's routed database) is `make
final` with the repair's buffer driven from the net above the leaf buffer
again (`PST_ECO_CLOCK_DRIVER = parent`), as in run 36, now followed by the
hold, marker and cut steps. The ECO ran in one `make` (1 h 42 min, two
routes of two passes each, peak 44.5 GB). Run 36's two misses came back
and were mended: the trim left hold at -0.4 ps at FF and the hold step put
one buffer in front of `u_ctrl.loop_w0[62]/SI`; the second route laid
`clknet_1_0_0_clk_dsp_root_regs` with run 36's V6 cut spacing again, and
the cut step moved the M7 piece before that jog onto the other track.
Sign-off: `SIGNOFF PASS pst: 28 passed`, hold +3.9 ps at FF, setup +18.0
ps at SS, clock slew 55.03 ps at TT (an SRAM pin; 38.3 ps at the worst
flop), routing with no violation. The four registers are the latest at SS,
377.7 to 378.7 ps against 376.4 ps for the next, so skew is 61.8 ps and
insertion 378.7 ps.
Routed picture `runs/images/routed-39.png`, excerpts
`runs/reports/39-eco-excerpts.txt`.

Run 33, the last release run before the mend, ended `SIGNOFF FAIL pst (not
signed off): 24 passed; failed: routing, lvs, slack, clocks; not
applicable: frozen, antenna, rebuilt, levels, faults, record`: func setup
-1.5 ps at SS on one endpoint; in shift, removal -6.3 ps at the reset
synchroniser from `rst_n` and hold -3.7 ps at FF from `scan_in[5]`; clock
slew 60.75 ps at one register's clock pin at TT (limit 60); and one short
on M4 between `VSS` and a signal net, which the detailed route did not
report. The flow of runs 34 and 35 carries a change aimed at each of the first three:
the one-round synthesis, a 20 ps hold allowance at the tester inputs in the
flow constraints, and delay buffers that keep their loads' clock slew
within 45 ps; the SRAM groups are also clocked at their scheduled offsets
before the tree. In run 35 the first two closed (setup +18.0 ps; shift
removal +31.1 ps at FF and hold +6.0 ps) and lvs found no short, while the
clock slew missed again, on another leaf net (see Open items).

**Run 39 is the design of record**: the whole `signoff run --record` on
its final database ended `SIGNOFF PASS pst: 28 passed`
(`runs/reports/39-eco-excerpts.txt`), and `runs/signoff.csv` holds its
figures. It is assembled from release run 35's stages to the detailed
route (`make signoff` from an empty build at b15b46f) and run 39's `make
final` with the flow of 0c8f0df. No single
`make signoff` from an empty build has made it, so the tag `v1.0` is not
set. Run 38 (`SIGNOFF PASS pst: 28 passed`, skew 106.1 ps) was the design
of record before it; its figures are in `runs/signoff.csv` at commit
9ee6279, run 37's at 13be4f3, run 36's at b13c26e, run 35's at 836849e and
run 27's at 3a2d4c2.

## Targets

From run 39 (`make final` on release run 35's routed database with the
clock slew repair from the net above the leaf buffer, the hold, marker and
cut steps, then the whole sign-off run, with the flow of commit 0c8f0df;
`runs/39-sibling-clock-eco.rst`), beside run 38 (the cut step on run 37's
routed database, whose repair is driven from the leaf net, at commit
0fdec13; `runs/38-cut-step.rst`). Both start from release run 35 (`make
signoff` from an empty build at commit b15b46f, the RTL of the
extrapolator mend; `runs/35-release-run.rst`) and change its layout only
at the repair's buffer, the ECO's threshold steps and hold buffers and the
nets routed again or mended, so the wall-time row keeps run 35's figure:

| target | limit | run 39 | run 38 | source | status in run 39 |
|---|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | 13 | bench (`signoff` bench, 17 of 17 items) | met |
| gradient loop round trip | 9 cycles at most | 9 | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | 2,048 | bench run workload | met |
| setup, `clk_dsp` 1.125 GHz | slack 0 or more | +18.0 ps at SS in func (`u_cache.u_extrap.g5_u[21]` to `u_cache.context_u_raw[29]`); shift +3,939.6 ps | +18.0 ps | whole `signoff run` (slack) | met |
| hold and removal | slack 0 or more | hold +3.9 ps at FF in func and shift (`u_coef.coarse_pending` to `u_lms.w_final[137]/SI`); +15.6 ps at SS; removal in shift +31.7 ps at FF, +56.6 ps at SS | hold +4.3 ps at FF | whole `signoff run` (slack, 45 of 45 items) | met |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | every item passes | every item passes | whole `signoff run` (electrical, 13 of 13) | met |
| clock slew | 60 ps at most | 55.03 ps at TT at the SRAM clock pin `u_cache.g_bank[2].u_d.u_macro/clk`; 38.3 ps at the worst flop | 55.03 ps; 39.3 ps at the worst flop | whole `signoff run` (clocks, 13 of 13) | met |
| detailed route, DRC, LVS | no violation | routing 6 of 6, no violation; lvs (7 of 7) and drc (3 of 3) pass | the same | whole `signoff run` | met |
| `clk_dsp` insertion delay | 350 ps at most | 378.7 ps (the four registers of the clock slew repair) | 423.0 ps | `make measure-clock_tree` on the SPEF | open |
| `clk_dsp` skew | 80 ps at most | 61.8 ps (316.9 to 378.7 ps) | 106.1 ps | as above | met |
| scheduled offsets | within +/-150 ps, with the path served | cache SRAMs -104 to -84 ps at SS, setup of their reads +45.7 ps (-67.4 without); buffer SRAMs -50 to -43 ps at FF, hold at their inputs +25.7 ps at FF (-30.1 without) | the same within 0.1 ps | `make measure-clock_offsets`, `make measure-clock_offsets_fast` on the SPEF | met |
| hold buffers | 10% of cell area at most | 3.46% (604.6 of 17,468.9 um2) | 3.46% | `make measure-hold_buffers` | met |
| idle power | 15% of full load at most, at SS | 27.44% at SS (5.828 of 21.241 mW); 13.67% at TT (3.050 of 22.313 mW) | 27.48% at SS | `make measure-power` | open |
| SLVT share | 28% of cells at most | 6.37% (7.51% of area) | 6.37% | `make measure-slvt_share` | met |
| outline | 1.6:1 at 54% utilization, frozen | core 287.712 x 179.820 um, 53.22% | 53.22% | `make measure-utilization` | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | `flow/config.mk` | met |
| static IR drop | 3% a rail at most | 0.67% on VDD, 0.72% on VSS, fed at the chip's M8 crossings | the same | whole `signoff run` (ir) | met |
| placed cells | about 50,000 planned | 124,538 synthesized at S = 1 (sign-off's count; run 35's synthesis) | 124,538 | whole `signoff run` (size) | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 16 chains of 12,250 flops: 15 of 800 or 801, one of 244; 1,606 bits shifted and checked, 0 errors | the same | `make scan-shift` | met |
| wall time, empty build to the end of `make signoff` | 5 hours at most (closure plan) | not a run from an empty build | not a run from an empty build | `build/stage_times.txt` | missed in run 35 (4 h 54 min to the GDS, 5 h 45 min to the verdict) |

## Open items

- Release: run 39 is signed off, but no single `make signoff` from an
  empty build has made a signed-off design, so `v1.0` is not tagged. The
  flow at 0c8f0df holds every step of run 39 in its order (run 35's
  stages, then the ECO with the clock slew repair from the net above the
  leaf buffer, the trim, the hold, marker and cut steps).
- Clock slew at the tree stage. Run 35's tree builder hung four registers
  35 to 80 um from the buffer of the leaf net
  `clknet_leaf_7_clk_dsp_root_regs` (sign-off read 69.34 ps of clock slew
  at TT, limit 60), and the ECO mends it with a buffer of their own. A
  bound on each leaf's span or clock slew in the tree stage would make
  that repair unneeded; it needs a layout from the tree stage on.
- Routing. The router's 657 other markers on the ECO-routed database, M1
  and M2 spacing beside clock nets of the tree's non-default rule, are not
  in sign-off's list (sign-off holds such nets to the LEF's spacing); their
  cause was not found.
- Run 33's M4 short (`VSS` to a signal net, not reported by the detailed
  route) has no found cause; run 35's lvs found no short.
- Clock tree (DR-09): insertion 378.7 ps in run 39, 423.0 ps in run 38, 423.2 ps in run 37, 378.9 ps in run 36,
  389.0 ps in run 35, 416.4 ps in run 33 and 383.8 ps in run 31 (438.0 ps
  in run 27; 431.4 ps in run 30), against 350 ps (open); skew 61.8 ps in run 39 (met), 106.1 ps in run 38
  and 106.3 ps in run 37
  (the four registers of the clock slew repair), 62.0 ps in run 36, 72.1
  ps in run 35, 61.3 ps in run 33 and 57.9 ps in run 31 (110.2 ps in run
  27). Four kinds of tree have missed 350
  ps: the flow's tree with split root gates (runs 22 to 27), trunks built
  by script (run 25), gate copies without delay buffers (run 28) and SLVT
  buffers from the start with gate balancing (runs 30 and 31). The
  reset synchroniser's clock path in run 31 runs through seven of the
  builder's delay buffers after the mux (`runs/reports/31-release-excerpts.txt`).
- Idle power at SS: 27.44% of full load in run 39 (5.828 of 21.241 mW),
  27.48% in run 38 (5.840 of 21.252 mW) and in run 37,
  27.45% in run 35 (5.830 of 21.242 mW),
  27.86% in run 31 (5.963 of 21.403 mW) and
  in run 27, against 15%; 13.86% at TT. Leakage at 100 C and the clock
  that stays on between bursts (1.487 mW of idle power in the ungated tree
  below `u_dsp_mux`, run 27) make it. A study on run 30's database (run
  32, `make leakage-study`, no database changed) swapped the data cells
  one threshold up where setup slack allowed: 40% less leakage with setup
  and hold kept in the flow's view, for an estimated 22% at SS. 15% needs
  those swaps together with fewer registers on the ungated tree (an RTL
  change) and tree buffers of a higher threshold; none of these is in the
  flow.
- Run 35's clone stood beside the locked limits, so its `lock` check
  compared them (passed).
- Detailed-route memory grows with the routed share of the die, not with
  threads or the allocator; the peak was 45.8 GB in run 31, 45.3 GB in
  run 33 and 43.8 GB in run 35 at 14 threads on a 47 GiB machine. What inside the router holds it was not found (no heap
  profile was run).
- The ECO repairs timing by threshold swaps only, which keep every wire;
  a hold or setup miss that they leave goes to sign-off (`flow/eco.tcl`).
  Hold by slower thresholds finds few cells, since the flow loads only the
  LVT and SLVT views. Its clock slew repair adds a buffer and routes the
  changed nets again; every pass of that route visits the whole die (16 to
  30 min at 14 threads, 44.4 GB at the peak), so it stops after two. Hold
  misses on that route's extraction get hold buffers and a second route
  (`flow/eco_hold.tcl`), as does a net that a marker names alone
  (`flow/eco_markers.tcl`); a cut spacing marker between the two cuts of a
  one-track jog is then mended on the wire (`flow/eco_cuts.tcl`). Why
  the router reads hundreds of markers on a database that its own route
  had left clean was not found. The cause of DRT-1231 was not found.
- The integration notes' figures are run 39's (`doc/integration.rst`):
  its views were built from its final database and read back by `make
  handoff-check`, which passed all 11 checks, and `make handoff-insertion`
  and `make handoff-compare` ran on them. Each view check's failure on a
  spoiled view was shown on run 27's views (`runs/27-handoff-views.rst`)
  and not repeated.
- The Liberty models' earliest clock-to-output is 23.4 to 50.3 ps later
  than the flat block's (`make handoff-compare`, run 39), so hold from
  `coef_*` and `scan_out*` is timed flat at the top or keeps that margin.
- OpenSTA passes no clock edge through a clock gate whose `SE` is held at
  1, so with `pst_shift.sdc` the chains through gated registers are
  untimed in OpenSTA and OpenROAD (seen on the hand-off netlist: no path
  to a gated scan flop's `SI`). The shift model is written with `scan_en`
  free for that reason. `make measure-modes` reads the same SDC in the same
  timer, so its shift figure leaves those chains out (reasoned, not rerun);
  sign-off's shift timing is the verdict.
- The grant FIFO crossing's functional D paths are cut under `clk_scan`
  in the flow and shift constraints, with `make check-scan-crossing` as
  the proof (every end is a scan flop with `SE` at 1 in shift). On run 27
  hold repair had put 1,038 buffers (75.67 um2) on them; run 30 put none,
  and runs 33 and 35, whose flow times `clk_scan` again, put none either. Run 31's
  zero counts for nothing, since its flow timed no `clk_scan` path.
- Mutants: bars met (27 of 30, 17 of 20 in control, one proved equivalent).
  Survivors and their answers are in `doc/verification.rst`.
- `signoff/pending` lists each open check with its reason.

## Using the repository

You need the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, KLayout, the ASAP7 platform of the
flow, and Python 3 with NumPy and pytest. `make model` also needs rumur
(Debian package `rumur`) and a C compiler.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): model tests, unit benches, the top bench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make test` | model tests and unit benches only |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | flow stages, results under `build/flow`; the tree hook balances the clock gates and the global-route hook repairs setup and hold with margins, hold in rounds that stop when a round gains nothing (`flow/clock_balance.tcl`, `flow/route_repair.tcl`, `flow/hold_repair.tcl`), so that detailed routing runs once; `eco` extracts the routed database (`flow/eco_extract.tcl`), repairs setup by threshold swaps only, which keep every wire, takes back any other change, reports the setup and hold misses that remain for sign-off to judge (`flow/eco.tcl`), gives registers whose clock slew exceeds 55 ps at SS a buffer of their own, a sibling of their leaf buffer driven from the net above it (`PST_ECO_CLOCK_DRIVER`, `flow/eco_clock.tcl`), applies the swaps to the routed database or routes the changed nets again, two router passes at most (`flow/eco_route.tcl`), slows the new buffer and its driver by one threshold each where that keeps hold better (`flow/eco_trim.tcl`), puts a hold buffer in front of each input still under 3 ps on the route's extraction (`flow/eco_hold.tcl`), takes the wires off nets that a router marker names with no supply net or instance, M1 and M2 spacing left out (`flow/eco_markers.tcl`), and routes again when either changed a net, then moves a wire piece where the last route left a cut spacing marker between the two cuts of a one-track jog, kept only if the router's checker finds the marker gone and nothing new (`flow/eco_cuts.tcl`); each step that sources the constraints again checks that its ports are timed (`flow/port_timing.tcl`); `final` routes, runs the ECO, and writes the GDS and the routed picture |
| `make port-timing-check` | outside the flow: the step check of `flow/port_timing.tcl` on the final database, which must stop on run 31's written SDC (every `clk_scan` path cut) and pass on the final SDC of the present flow |
| `make check-scan-crossing` | the proof of the grant FIFO exception: every D pin at the end of the cut paths belongs to a scan flop with `SE` at 1 in shift (part of `make ci`) |
| `make handoff` | the hand-off views of the final database under `build/handoff`: GDS, LEF, netlist, a SPEF for each corner, the two mode SDCs and a Liberty model of each mode at SS and FF (`doc/integration.rst`) |
| `make handoff-check` | reads each view back with the tool that consumes it (KLayout, OpenROAD, OpenSTA) and fails on a view that does not match the plan |
| `make handoff-compare`, `make handoff-insertion` | the Liberty models against the flat block at the ports, and each clock's insertion delay from its port, for the integration notes |
| `make signoff` | every stage to GDS, then the whole `signoff` run beside the project's own measurements and the hand-off views with their checks; the wall time of each step goes to `build/stage_times.txt` |
| `make measure`, `make measure-NAME` | the project's own measurements (`doc/measurements.rst`) on the final database, or on `MEASURE_ODB`; `measure-clock_offsets` times each scheduled offset's paths both ways for setup at SS, `measure-clock_offsets_fast` for hold at FF |
| `make measure-modes` | worst slack of `func` and of `shift` alone at SS, each with its own SDC, on the final database or on `MEASURE_ODB` (`MEASURE_PROPAGATED=0` before the clock tree) |
| `make units` | cells by unit from a synthesis that keeps the hierarchy |
| `make units-image` | the final layout with each unit in its own colour and its name where its cells are densest (`flow/save_units_image.tcl`; part of `make final`) |
| `make leakage-study` | outside the flow: threshold swaps of the data cells where setup slack allows, leakage by kind of cell before and after, and the worst slack of each mode and corner with the swaps (`scripts/studies/`); it changes no database |
| `scripts/studies/scrub_window/run.sh` | outside the flow and CI: the scrub's sweep time under the heaviest legal load, by burst spacing and packet kind, on the RTL (the scrub row of the interface's Windows table) |
| `make vectors` | regenerate the bench vectors from the model |
| `make model` | the model check of the Jones cache protocol (`formal/cache/`, rumur), outside CI; `MODEL_FAULT=N` plants a fault that it must find |

`build/` holds every built file and is never committed. `.ci/run` installs
the packages that CI needs and calls `make ci`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`) with unit sections, interface (`interface.rst`), integration notes, constraints, measurements, verification plan and design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-true Python model, its tests, and the vector generator |
| `formal/` | Murphi models of the cache protocol (`make model`) |
| `tb/` | top-level testbench and the memory models it uses |
| `tests/` | generated bench vectors (`cases/`), unit benches (`unit/`), scan shift test (`scan/`) |
| `constraints/` | flow SDC, the `func` and `shift` mode SDCs, and the clock schedule |
| `flow/` | OpenROAD-flow-scripts configuration and the project's stage scripts |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | signoff configuration, the specification's limits and the pending list |
| `runs/` | run table, records, report excerpts and pictures |
