# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![units of the release run's layout](runs/images/units-31.png)

*Run 31's final layout, 294.6 x 184.1 um (`make units-image`): cache and
extrapolator green, Stokes estimator yellow, LMS loop cyan, write-back
magenta, coefficient output red, control dark green, grant, tap and
training buffer purple, packet handler blue; the outlined rectangles are
the 12 cache SRAMs (right) and the 4 training-buffer SRAMs (left). Each
unnamed logic cell takes the unit of the nearest flop that it feeds; the
clock tree is not drawn.*

**Status: the release run is not signed off.** Run 31, `make signoff` from
an empty build on a clean clone (commit 9f4c1cc from global route on, with
synthesis to the tree from commit b54710f, whose files for those stages are
the same), ends `SIGNOFF FAIL pst (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. Sign-off fails the `shift` mode at
the tester ports: hold from `scan_in[0]` and `scan_in[3]` to scan flops'
`SI` (-54.1 ps at SS, 3 to 6 endpoints a corner), removal at the reset
synchroniser from `rst_n` (-26.8 ps at SS), and three `scan_in` ports that
reach a flop with no buffer. Every other sign-off check passes or has nothing to judge, `func`
included (setup +5.3 ps, hold +2.6 ps at worst). The cause is in the
flow's constraints: the port budgets count from the register nearest the
mean clock arrival, and the written SDC that the ECO and the final report
read keeps the register that the global-route hook chose on its
parasitics (`u_coef.queue[4][78]`), while sign-off chooses again on the
final SPEF (`u_lms.u_gradient.gradient[171]`, 391.7 ps at SS). The
flow's own SDC, sourced again on the final SPEF, reads the same misses
(-55.2 ps hold, -27.8 ps removal at SS), so the flow's last repairs
timed these ports against a launch time that the routed tree no longer
gives (`runs/31-release-run.rst`).

**Run 27 stays the design of record**: the whole `signoff run --record`
on its final database ended `SIGNOFF PASS pst: 28 passed`, setup +4.0 ps
and hold +1.6 ps (`runs/reports/27-signoff-whole.txt`), but it was
assembled from stages at four commits. The release run is the flow's
first from an empty build: it reached the GDS in 3 h 30 min and the
sign-off verdict in 4 h 7 min (4 h 28 min to the end of `make signoff`,
views included), routed once (1 h 12 min at 14
threads, 45.8 GB peak) and met the skew target (57.9 ps) with 383.8 ps of
insertion, the nearest the tree has come to 350 ps. The tag `v1.0` is not
set, since the release bars are not met. `runs/signoff.csv` holds the
last recorded whole run, run 31's; run 27's figures are in that file at
commit 3a2d4c2.

## Targets

From run 31 (the release run, commit 9f4c1cc; `runs/31-release-run.rst`),
beside run 27, the design of record:

| target | limit | run 31 | run 27 | source | status in run 31 |
|---|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | 13 | bench (`signoff` bench) | met |
| gradient loop round trip | 9 cycles at most | 9 | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | 2,048 | bench run workload | met |
| setup, `clk_dsp` 1.125 GHz | slack 0 or more | +5.3 ps at SS in func; shift met (+3,913 ps) | +4.0 ps | whole `signoff run` | met |
| hold and removal | slack 0 or more | func +2.6 ps; shift -54.1 ps hold (`scan_in` to `SI`) and -26.8 ps removal (`rst_n`) at SS | +1.6 ps | whole `signoff run` | missed in shift |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | slew and capacitance pass; `scan_in[0]`, `[3]`, `[5]` meet a flop with no buffer | every item passes | whole `signoff run` | missed at three ports |
| detailed route, DRC, LVS | no violation | router 0 violations; `signoff` drc, lvs and routing pass | pass | whole `signoff run` | met |
| `clk_dsp` insertion delay | 350 ps at most | 383.8 ps | 438.0 ps | `make measure-clock_tree` on the SPEF | open |
| `clk_dsp` skew | 80 ps at most | 57.9 ps (325.9 to 383.8 ps) | 110.2 ps | as above | met |
| scheduled offsets | within +/-150 ps, with the path served | cache SRAMs -134.3 to -72.1 ps; buffer SRAMs -98.9 to -94.4 ps (planned -60) | met | `make measure-clock_offsets` on the SPEF | met |
| hold buffers | 10% of cell area at most | 3.73% (667.5 of 17,909.9 um2) | 3.32% | `make measure-hold_buffers` | met |
| idle power | 15% of full load at most, at SS | 27.86% at SS (5.963 of 21.403 mW); 13.86% at TT (3.106 of 22.419 mW) | 27.86% at SS | `make measure-power` | open |
| SLVT share | 28% of cells at most | 7.22% (8.41% of area) | 7.36% | `make measure-slvt_share` | met |
| outline | 1.6:1 at 54% utilization, frozen | core 287.712 x 179.820 um, 54.07% | 53.99% | `make measure-utilization` | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | `flow/config.mk` | met |
| static IR drop | 3% a rail at most | 0.72% on VDD, 0.59% on VSS, fed at the chip's M8 crossings | 0.75% / 0.66% | whole `signoff run` | met |
| placed cells | about 50,000 planned | 128,677 synthesized at S = 1 (136,941 placed) | 128,677 | whole `signoff run` | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 15 chains of 800 flops and one of 244 (12,245 scan flops); the shift test flushes 1,611 bits with no error | met | `make scan-shift` | met |

## Open items

- Release: run 31 fails sign-off in `shift` at the tester ports (hold from
  `scan_in` to `SI`, removal at the reset synchroniser, three `scan_in`
  ports without a buffer). The flow's written constraints keep the port
  budgets' reference register from global route (`u_coef.queue[4][78]`),
  while sign-off takes the register nearest the mean arrival on the final
  SPEF; the flow's own SDC sourced again on run 31's SPEF reads the same
  misses (-55.2 ps hold, -27.8 ps removal at SS). The next step is to
  source the SDC again on the routed extraction in the ECO, as the
  global-route hook already does, and to repair hold there at these ports
  (a few buffers and their nets, routed incrementally). Not done: it needs
  another route and sign-off run. In run 30 the same paths carried hold
  buffers from the tree stage and passed.
- Clock tree (DR-09): insertion 383.8 ps in run 31 (438.0 ps in run 27,
  the design of record; 431.4 ps in run 30), against 350 ps; skew 57.9 ps
  in run 31, met (110.2 ps in run 27). Four kinds of tree have missed 350
  ps: the flow's tree with split root gates (runs 22 to 27), trunks built
  by script (run 25), gate copies without delay buffers (run 28) and SLVT
  buffers from the start with gate balancing (runs 30 and 31). The
  reset synchroniser's clock path in run 31 runs through seven of the
  builder's delay buffers after the mux (`runs/reports/31-release-excerpts.txt`).
- Idle power at SS: 27.86% of full load in run 31 (5.963 of 21.403 mW) and
  in run 27, against 15%; 13.86% at TT. Leakage at 100 C and the clock
  that stays on between bursts (1.487 mW of idle power in the ungated tree
  below `u_dsp_mux`, run 27) make it. A study on run 30's database (run
  32, `make leakage-study`, no database changed) swapped the data cells
  one threshold up where setup slack allowed: 40% less leakage with setup
  and hold kept in the flow's view, for an estimated 22% at SS. 15% needs
  those swaps together with fewer registers on the ungated tree (an RTL
  change) and tree buffers of a higher threshold; none of these is in the
  flow.
- The release run's `lock` check read N/A, because the clean clone had no
  locked limits beside it; `signoff lock` in the project's checkout passes
  (the same limits file).
- Detailed-route memory grows with the routed share of the die, not with
  threads or the allocator; the peak was 45.8 GB in run 31 at 14 threads on
  a 47 GiB machine. What inside the router holds it was not found (no heap
  profile was run).
- Hold in the residual ECO is repaired below zero only (the global route
  keeps 15 ps), because a hold buffer needs a new route, and a route that
  keeps the other wires stopped with DRT-1231 in run 27; the cause of
  DRT-1231 was not found.
- The hand-off views and the integration notes' figures are run 27's
  (`doc/integration.rst`). Run 31's views were built and read back by
  `make handoff-check`, which passed every view; the port comparison and the insertion from
  the ports were not rerun on them.
- The Liberty models' earliest clock-to-output is 24.1 to 46.3 ps later
  than the flat block's (`make handoff-compare`, run 27), so hold from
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
  hold repair had put 1,038 buffers (75.67 um2) on them; runs 30 and 31
  put none (`make measure-crossing_hold`).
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | flow stages, results under `build/flow`; the tree hook balances the clock gates and the global-route hook repairs setup and hold with margins, hold in rounds that stop when a round gains nothing (`flow/clock_balance.tcl`, `flow/route_repair.tcl`, `flow/hold_repair.tcl`), so that detailed routing runs once; `eco` extracts the routed database (`flow/eco_extract.tcl`), repairs what is left, by threshold swaps first (`flow/eco.tcl`), and routes only the nets it left without wires, none if it added no cell (`flow/eco_route.tcl`); `final` routes, runs the ECO, and writes the GDS and the routed picture |
| `make check-scan-crossing` | the proof of the grant FIFO exception: every D pin at the end of the cut paths belongs to a scan flop with `SE` at 1 in shift (part of `make ci`) |
| `make handoff` | the hand-off views of the final database under `build/handoff`: GDS, LEF, netlist, a SPEF for each corner, the two mode SDCs and a Liberty model of each mode at SS and FF (`doc/integration.rst`) |
| `make handoff-check` | reads each view back with the tool that consumes it (KLayout, OpenROAD, OpenSTA) and fails on a view that does not match the plan |
| `make handoff-compare`, `make handoff-insertion` | the Liberty models against the flat block at the ports, and each clock's insertion delay from its port, for the integration notes |
| `make signoff` | every stage to GDS, then the whole `signoff` run beside the project's own measurements and the hand-off views with their checks; the wall time of each step goes to `build/stage_times.txt` |
| `make measure`, `make measure-NAME` | the project's own measurements (`doc/measurements.rst`) on the final database, or on `MEASURE_ODB` |
| `make measure-modes` | worst slack of `func` and of `shift` alone at SS, each with its own SDC, on the final database or on `MEASURE_ODB` (`MEASURE_PROPAGATED=0` before the clock tree) |
| `make units` | cells by unit from a synthesis that keeps the hierarchy |
| `make units-image` | the final layout with each unit in its own colour and its name where its cells are densest (`flow/save_units_image.tcl`; part of `make final`) |
| `make leakage-study` | outside the flow: threshold swaps of the data cells where setup slack allows, leakage by kind of cell before and after, and the worst slack of each mode and corner with the swaps (`scripts/studies/`); it changes no database |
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
