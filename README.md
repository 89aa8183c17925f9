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
extraction and the GDS. On its routed database, `signoff` passes hold,
removal and setup in shift mode and hold in func mode at SS, TT and FF,
every slew, capacitance and port-buffer item, and its clocks, sdc,
constrained, exceptions, placement, grid, macros, structure, crossings,
parasitics and corners checks. Its gatesim check passes every bench run on
the synthesized and the final netlist from all ones and three random start
states. Its ir and power checks pass (0.82% drop at most). On the placed
database, rtl and equiv pass. Func setup misses by 8.1 ps at SS on three
endpoints of the extrapolator's G6 to G7 stage.

Run 23 routed run 22's global route on. The route converged to 10
violations in five iterations and stayed there (`runs/23-detailed-route-convergence.rst`):
each was an M4 spacing violation between a macro's lowest output pin and
the macro stacked edge to edge below it. The floorplan now leaves 1.152 um
between stacked macros, and run 24 rebuilds from an empty build folder
with it. Run 24 reached global route with no overflow (SS setup -20.4 ps
after repair, `runs/24-macro-gap-rebuild.rst`); its detailed route has not
run. So no converged route, GDS, drc, lvs or
whole `signoff` run exists yet, and `runs/signoff.csv` is not written.

The timing ECO stage (`make eco`, run by `make final`) repairs setup on
the routed database by threshold and size swaps and hold by buffers, and
routes again the nets of cells that moved or changed footprint and every
net left without wires. Tried on run 22's first-iteration route, it met
setup with 8 SLVT swaps (SS -8.1 ps before, +5.1 ps on a new extraction).
The swaps left their 32 nets without wires, so that extraction missed them
(hold read -2.2 ps at FF), which is why the stage now routes every net
without wires. Its detailed route has not run yet, since that trial
database still held its 32,287 routing violations, and it was not carried
on. The idle-power measurement runs again on the final netlist: 15.57% of
full load on run 22's first-iteration route.

The RTL is frozen at the tag `rtl-freeze` (the RTL of commit 6bc124b,
unchanged since). An RTL change needs a reason from a report, a review or a
failing test. The outline is frozen with it at 666 rows: a core of 287.712
x 179.820 um and a die of 294.624 x 184.140 um, sized from run 19's area at
54% (the specification's Floorplan section).

The bench, coverage and mutant figures come from the commit that holds this
README. Run 24 ran synthesis and placement at commit dd693df, its floorplan
check and `signoff --early` at 56e5fd8, and its tree and global route at
39d70d9. The routed figures and the picture come from run 22 (synthesis and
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
| idle power | 15% of full load at most | 15.57% (3.600 of 23.119 mW at TT); the clock tree is 67.8% of idle power, the always-on `clk_dsp` tree from the mux 60.0% | `make measure-power` on run 22's first-iteration route | open |
| SLVT share | 28% of cells at most | 8.11% (8.70% of area) | `make measure-slvt_share`, run 22 | met |
| outline | 1.6:1 at 54% utilization, frozen | core 287.712 x 179.820 um, 54.05% | `make measure-utilization`, run 22 | met |
| signal layers | M1 to M7 | M2 to M7 | `flow/config.mk` | met |
| detailed route | no violation | 10 after iteration 10, each an M4 spacing violation at a macro stacked edge to edge on another; the floorplan now leaves a gap | run 23 (run 22's global route, routed on) | open |
| static IR drop | 3% a rail at most | 0.82% on VSS (5.74 mV), 0.79% on VDD (5.55 mV), fed at the chip's M8 crossings; 42.5 mW in the workload at TT, 20.07 mW of it in the SRAMs | `signoff --only ir,power` on run 22's first-iteration route | met on a route with violations |
| placed cells | about 50,000 planned | 128,693 synthesized at S = 1 | run 22 | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 15 chains of 800 or 801 flops and one of 244 (12,245 scan flops); the shift test flushes 1,611 bits with no error | `make scan-shift`, run 22 | met |

## Open items

- Detailed route: run 22's global route converged to 10 violations in
  five iterations (about 2 h 30 min at 8 threads, 42 GB at the peak) and
  held there, each an M4 spacing violation where a macro's lowest output
  pin sits 0.048 um above the macro stacked below it. The floorplan now
  leaves 1.152 um between stacked macros; run 24 is the first build with
  it. drc, lvs, ir and the whole `signoff` run wait for its route.
- Func setup at SS: -8.1 ps on three endpoints on run 22's route. The ECO
  stage met it there with 8 SLVT swaps; it runs on the next routed
  database as part of `make final`.
- Clock tree (DR-09): insertion 430.2 ps against 350 ps, skew met
  (67.7 ps). Read on run 22's tree: the latest registers sit behind leaf
  clock gates that synthesis inferred in the always-on logic, with two or
  three buffer levels below each gate, and a branch ahead of them carries
  three `BUFx24` delay buffers (73 ps). The tree holds 1,021 buffers (561
  `BUFx24`, 460 `BUFx16f`), 36 delay buffers (`BUFx24`) and about 440
  dummy loads, and the always-on part of it is most of the idle power.
  Trees rebuilt on run 22's placement (placement parasitics, before
  repair) put the latest register at 453.9 ps as built, and at 433.0 ps
  with SLVT gates and mux and the Stokes and loop root gates split into
  four copies each, for 3.6% more always-on clock capacitance. Both are
  now in the flow; on run 24's placement they read 515.3 ps and 133.1 ps
  of skew on placement parasitics, against 574.2 ps and 151.9 ps without
  the copies, so skew is open on that tree too until its SPEF is read. Flattening the gate tree broke
  the skew limit (110 ps). What is left is the tree builder's delay
  buffers and the three or four levels above the gates, so the next step
  is the hand-built trunk that the design review's DR-09 plans.
- Idle power: 15.57% of full load on run 22's first-iteration route. The
  clock tree is 67.8% of idle power, and the always-on `clk_dsp` tree from
  the mux 60.0%, so the same tree change serves both targets.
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
