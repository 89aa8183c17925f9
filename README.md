# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![routed layout, run 24](runs/images/routed-24.png)

**Status: not signed off.** Run 24 took the frozen RTL from an empty build
folder through every stage on the frozen outline: synthesis, floorplan,
scan, placement, clock tree, global route with repair, detailed route
(converged to no violation in seven iterations), fill, extraction and the
GDS. The whole `signoff run` on it passes 23 checks, among them bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, drc, lvs, power, ir (0.75% drop at most), clocks,
sdc, constrained and exceptions. Its open items are slack (func setup
-42.1 ps at SS, and hold misses of up to 14.2 ps in shift mode from
`scan_in[2]`) and electrical (one pin 0.54 fF over its capacitance limit).
Those are what the timing ECO is for, but its detailed route ran out of
memory in the process that also held the extraction, so the final database
is the route without the ECO (`runs/24-macro-gap-rebuild.rst`). The ECO
now routes in a process of its own; that has not run yet.

The project's own measurements on the same database meet utilization,
hold-buffer area, SLVT share and scan, and miss the clock targets
(insertion 444.8 ps, skew 109.8 ps, two buffer-SRAM offsets at -155 ps)
and idle power (15.75%). Clock-tree trials on run 24's placement
(`runs/25-clock-tree-trials.rst`) show where the tree above the gates
loses its time; none is in the flow yet.

The RTL is frozen at the tag `rtl-freeze` (the RTL of commit 6bc124b,
unchanged since). An RTL change needs a reason from a report, a review or a
failing test. The outline is frozen with it at 666 rows: a core of 287.712
x 179.820 um and a die of 294.624 x 184.140 um, sized from run 19's area at
54% (the specification's Floorplan section).

The bench, coverage and mutant figures come from the commit that holds this
README. Run 24 ran synthesis and placement at commit dd693df, its floorplan
check and `signoff --early` at 56e5fd8, its tree and global route at
39d70d9, and its detailed route, fill, GDS, the whole `signoff` run and the
measurements at 41ebd9b, whose flow files equal those of 39d70d9.
`runs/signoff.csv` holds that run's figures.

## Targets

| target | limit | measured | source | status |
|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | bench, every run with grants | met |
| gradient loop round trip | 9 cycles at most | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | bench run workload | met |
| setup, `clk_dsp` 1.125 GHz | slack 0 or more | func: -42.1 ps SS (141 endpoints, -1.57 ns in all); shift met | `signoff run`, run 24 without the ECO | open |
| hold and removal | slack 0 or more | func: -1.0 ps FF (3 endpoints); shift: -14.2 / -11.1 / -11.6 ps at SS / TT / FF from `scan_in[2]`, removal -2.7 ps FF on the `clk_dsp` reset synchroniser | as above | open |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | one pin over: `_174266_/Y` 23.58 fF against 23.04 fF; slew and port buffers met | as above | open |
| detailed route, DRC, LVS | no violation | router 0 violations; `signoff` routing, drc and lvs pass | as above | met |
| `clk_dsp` insertion delay | 350 ps at most | 444.8 ps | `make measure-clock_tree`, run 24 with its SPEF | open |
| `clk_dsp` skew | 80 ps at most | 109.8 ps (335.0 to 444.8 ps) | as above | open |
| scheduled offsets | within +/-150 ps, with the path served | cache SRAMs -122.8 to -56.8 ps; buffer SRAMs -100.0, -102.3, -155.0 and -155.3 ps (planned -60) | `make measure-clock_offsets`, run 24 with its SPEF | open |
| hold buffers | 10% of cell area at most | 3.30% (590.0 of 17,879.0 um2) | `make measure-hold_buffers`, run 24 | met |
| idle power | 15% of full load at most | 15.75% (3.626 of 23.012 mW at TT); the clock tree is 67.3% of idle power, the always-on `clk_dsp` tree from the mux 60.3% | `make measure-power`, run 24 | open |
| SLVT share | 28% of cells at most | 7.28% (8.19% of area) | `make measure-slvt_share`, run 24 | met |
| outline | 1.6:1 at 54% utilization, frozen | core 287.712 x 179.820 um, 54.01% | `make measure-utilization`, run 24 | met |
| signal layers | M1 to M7 | M2 to M7 | `flow/config.mk` | met |
| static IR drop | 3% a rail at most | 0.75% on VDD, 0.69% on VSS, fed at the chip's M8 crossings; 42.4 mW in the workload at TT | `signoff run`, run 24 | met |
| placed cells | about 50,000 planned | 128,677 synthesized at S = 1 | `signoff run`, run 24 | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 15 chains of 800 or 801 flops and one of 244 (12,245 scan flops); the shift test flushes 1,611 bits with no error | `make scan-shift`, run 24 | met |

## Open items

- Timing ECO: on run 24's route its repair met setup (+5.0 ps on its own
  extraction) with 56 threshold swaps and 7 up-sizes, and hold with 5
  buffers, but the detailed route of the 201 changed nets grew to 49 GB
  in the same process and was stopped by the kernel. The route now runs
  in a second process (`flow/eco_route.tcl`), as the route stage does
  (43.2 GB at its peak). The ECO also needs design repair for the one
  capacitance miss, and the shift-mode hold paths from `scan_in[2]`.
- Clock tree (DR-09): insertion 444.8 ps and skew 109.8 ps on run 24's
  SPEF, against 430.2 ps and 67.7 ps on run 22's. Trials on run 24's
  placement (placement parasitics) put the latest register at 370.3 ps
  with every clock gate copied down to 40 sinks and no delay buffers,
  against 451.5 ps for the flow's tree, but the tree above the gates then
  spreads the gates' clock pins over 110 ps, and the copies add 35% to
  70% to the always-on clock capacitance, which works against idle power.
  Trunks built by script were slower (459.2 and 507.7 ps).
- Buffer-SRAM offsets: the refeed after the tree stopped the second
  column at -155 ps (planned -60 ps).
- Idle power: 15.75% of full load. The clock tree is 67.3% of idle power,
  and the always-on `clk_dsp` tree from the mux 60.3%, so the tree work
  serves both targets.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages, results under `build/flow`; `eco` repairs timing on the routed database (`flow/eco.tcl`) and routes the changed nets in a second process (`flow/eco_route.tcl`); `final` routes, runs the ECO, and writes the GDS and the routed picture |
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
