# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![routed layout, run 22](runs/images/routed-22.png)

**Status: not signed off.** Run 22 took the frozen RTL through every stage
on the frozen outline: synthesis, floorplan, scan, placement, clock tree,
global route with repair, one iteration of detailed route, fill,
extraction and the GDS. The detailed route was stopped after its first
iteration (42 minutes, 40 GB) with 32,287 violations, so the route is not
clean, and routing, drc and lvs stay open. On the routed database,
`signoff` passes hold, removal and setup in shift mode and hold in func
mode at SS, TT and FF, and every slew, capacitance and port-buffer item,
and its clocks, sdc, constrained, exceptions, placement, grid, macros,
structure, crossings, parasitics and corners checks pass. On the placed database, `signoff` rtl and equiv pass
now that synthesis keeps each register array's flop names.
Func setup misses by 8.1 ps at SS on three endpoints of the extrapolator's
G6 to G7 stage. The whole `signoff` run has not been made, so
`runs/signoff.csv` is not written, and gatesim, ir and power have no
verdict on run 22.

The RTL is frozen at the tag `rtl-freeze` (the RTL of commit 6bc124b,
unchanged since). An RTL change needs a reason from a report, a review or a
failing test. The outline is frozen with it at 666 rows: a core of 287.712
x 179.820 um and a die of 294.624 x 184.140 um, sized from run 19's area at
54% (the specification's Floorplan section).

The bench, coverage and mutant figures come from the commit that holds this
README. The routed figures and the picture come from run 22 (synthesis and
placement at commit 91ccd0c, tree and routes at commit b5a3c3f, whose
constraints before the tree equal those of 91ccd0c; `runs/22-frozen-outline-pass.rst`).

## Targets

| target | limit | measured | source | status |
|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | bench, every run with grants | met |
| gradient loop round trip | 9 cycles at most | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | bench run workload | met |
| setup, `clk_dsp` 1.125 GHz | slack 0 or more | func: -8.1 ps SS (3 endpoints, -13.6 ps in all), +199.4 ps TT, +283.9 ps FF | `signoff --only slack` on run 22's routed database | open |
| hold | slack 0 or more | func: +13.6 ps SS, +9.1 ps TT, +0.6 ps FF | as above | met on a route with violations |
| shift mode | clean | setup +3,969.7 ps SS; hold +6.8 / +5.7 / +0.6 ps and removal +39.8 / +22.2 / +10.9 ps at SS / TT / FF | as above | met on a route with violations |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | no pin over (worst slew 289.2 ps against 320 ps), every port buffered | `signoff --only electrical`, run 22 | met |
| `clk_dsp` insertion delay | 350 ps at most | 430.2 ps | `make measure-clock_tree`, run 22 with its SPEF | open |
| `clk_dsp` skew | 80 ps at most | 67.7 ps (362.5 to 430.2 ps) | as above | met |
| scheduled offsets | within +/-150 ps, with the path served | cache SRAMs -142.0 to -78.0 ps (read slack +29.2 ps with, -66.4 ps without); buffer SRAMs -140.3 to -139.3 ps (planned -60, read slack +420.0 ps with, +262.8 ps without) | `make measure-clock_offsets`, run 22 with its SPEF | met |
| hold buffers | 10% of cell area at most | 3.37% (602.9 of 17,902.6 um2) | `make measure-hold_buffers`, run 22 | met |
| idle power | 15% of full load at most | 16.33% (3.846 of 23.550 mW at TT) on run 18's tree; on run 22's final netlist Verilator 5.046 stops building the bench (internal error in V3Localize, and a crash with that pass off), so no figure | `make measure-power`, run 18 | open |
| SLVT share | 28% of cells at most | 8.11% (8.70% of area) | `make measure-slvt_share`, run 22 | met |
| outline | 1.6:1 at 54% utilization, frozen | core 287.712 x 179.820 um, 54.05% | `make measure-utilization`, run 22 | met |
| signal layers | M1 to M7 | M2 to M7 | `flow/config.mk` | met |
| detailed route | no violation | 32,287 violations after the first iteration | run 22 | open |
| static IR drop | 3% a rail at most | not judged on run 22 | `signoff` ir | open |
| placed cells | about 50,000 planned | 128,693 synthesized at S = 1 | run 22 | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 15 chains of 800 or 801 flops and one of 244 (12,245 scan flops); the shift test flushes 1,611 bits with no error | `make scan-shift`, run 22 | met |

## Open items

- Detailed route: the first iteration took 42 minutes at 8 threads and
  peaked at 40 GB, and left 32,287 violations (11,265 end-of-line
  keep-outs and 1,469 shorts on M2). A converged route needs the later
  iterations, so the next run starts from run 22's global route and lets
  it converge; drc and lvs wait for that route.
- The whole `signoff` run has not been made on run 22; the groups run
  with `--only` and their verdicts are in `runs/22-frozen-outline-pass.rst`.
  `runs/signoff.csv` is not written.
- Func setup at SS: -8.1 ps on three endpoints, where the x1 scan flop
  `u_cache.u_extrap.g6_raw[55]` drives 15 fF with a 199 ps slew. An ECO
  on the routed database (a larger flop or a buffer on that net) is the
  planned fix.
- Clock tree (DR-09): insertion 430.2 ps against 350 ps. The skew target
  is met (67.7 ps). The mux and root buffers take about 160 ps at SS before
  the root gates, and the tree builder's delay buffers add up to two
  `BUFx24` stages on the ungated branches.
- Idle power is 16.33% of full load on run 18's tree. 62.7% of idle power
  is the `clk_dsp` tree ahead of every clock gate. The measurement could not
  be repeated on run 22's final netlist: Verilator 5.046 stops in V3Localize
  while building the gate-level bench, and crashes (exit 139) with
  `-fno-localize`.
- The flow's hold repair sees `clk_scan` reach both ends of the grant FIFO
  crossing through the two clock muxes, and strings up to 15 hold buffers
  on those paths (0.47 ns of data path against a one-period bound, so
  setup is not at risk). Shift mode, which sign-off times, shifts through
  `SI` and does not use them.
- Mutants: bars met (27 of 30, 17 of 20 in control, one proved equivalent).
  Survivors and their answers are in `doc/verification.rst`.
- `signoff/pending` lists each open check with its reason.

## Using the repository

You need the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, KLayout, the ASAP7 platform of the
flow, and Python 3 with NumPy and pytest.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): model tests, unit benches, the top bench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make test` | model tests and unit benches only |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages, results under `build/flow`; `eco` repairs timing on the routed database (`flow/eco.tcl`); `final` routes, runs the ECO, and writes the GDS and the routed picture |
| `make handoff` | the hand-off views of the final database under `build/handoff`: GDS, LEF, netlist, SPEF, the two mode SDCs and a Liberty model of each mode at SS and FF (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, the whole `signoff` run and the project's own measurements |
| `make measure`, `make measure-NAME` | the project's own measurements (`doc/measurements.rst`) on the final database, or on `MEASURE_ODB` |
| `make units` | cells by unit from a synthesis that keeps the hierarchy |
| `make vectors` | regenerate the bench vectors from the model |

`build/` holds every built file and is never committed. `.ci/run` installs
the packages that CI needs and calls `make ci`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`) with unit sections, interface (`interface.rst`), integration notes, constraints, measurements, verification plan and design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-true Python model, its tests, and the vector generator |
| `tb/` | top-level testbench and the memory models it uses |
| `tests/` | generated bench vectors (`cases/`), unit benches (`unit/`), scan shift test (`scan/`) |
| `constraints/` | flow SDC, the `func` and `shift` mode SDCs, and the clock schedule |
| `flow/` | OpenROAD-flow-scripts configuration and the project's stage scripts |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | signoff configuration, the specification's limits and the pending list |
| `runs/` | run table, records, report excerpts and pictures |
