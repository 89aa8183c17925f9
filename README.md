# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![routed layout, run 27](runs/images/routed-27.png)

**Status: not signed off.** Run 27 is the timing ECO on run 24's detailed
route (`make eco`): design repair with a margin, setup by sizing, hold
buffers, the clock tree's delay buffers downsized and two early
buffer-SRAM clocks delayed, and then a new detailed route of every net. It
repeats run 26 with one fix: the routed database is now saved before the
ECO's timing report extracts it, because extraction dropped the router's
patch shapes from run 26's database and GDS, which then failed drc and lvs
(`runs/27-eco-patches.rst`). On run 27's final database, `signoff run`
with `--only` passes drc, lvs, routing, slack, electrical, placement, size,
design, bench and goals: func and shift, SS, TT and FF, setup +4.0 ps and
hold +1.6 ps at worst. The pending rows of drc and lvs are removed. The
last whole run, on run 24 before the ECO, passed every check but slack
and electrical; the stopped whole run on run 26 had passed 20 checks,
among them ir, gatesim, equiv, crossings, power and grid.

The project's own measurements on run 27 meet utilization, scheduled
offsets, hold-buffer area, SLVT share, idle power and scan, and miss the
clock-tree targets (insertion 438.0 ps, skew 110.2 ps). The clock-tree
targets stay open after three kinds of tree: the flow's tree with split
root gates (runs 22 to 27), trunks built by script (run 25) and gate
copies without delay buffers (run 28, through global route only,
`runs/28-gate-copies-tree.rst`).

The RTL is frozen at the tag `rtl-freeze` (the RTL of commit 6bc124b,
unchanged since). An RTL change needs a reason from a report, a review or a
failing test. The outline is frozen with it at 666 rows: a core of 287.712
x 179.820 um and a die of 294.624 x 184.140 um, sized from run 19's area at
54% (the specification's Floorplan section).

The bench, coverage and mutant figures come from the commit that holds this
README. Run 24 ran synthesis and placement at commit dd693df, its tree and
global route at 39d70d9 and its detailed route at 41ebd9b. Run 27 ran its
ECO, fill, the final stage and the measurements with the flow files of the
commit that holds this README. `runs/signoff.csv` holds the last recorded
whole run (run 24).

## Targets

| target | limit | measured | source | status |
|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | bench, every run with grants | met |
| gradient loop round trip | 9 cycles at most | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | bench run workload | met |
| setup, `clk_dsp` 1.125 GHz | slack 0 or more | +4.0 ps at SS in func (0 failing endpoints); shift met | `signoff run --only slack,electrical`, run 27 | met |
| hold and removal | slack 0 or more | +1.6 ps at worst over func and shift at SS, TT and FF | as above | met |
| slew, capacitance, port buffers | Liberty limits, a buffer at each port | every item passes | as above | met |
| detailed route, DRC, LVS | no violation | router 0 violations; `signoff` drc, lvs and routing pass (run 26's GDS had lost the router's patches and failed) | `signoff run --only drc,lvs,routing`, run 27 | met |
| `clk_dsp` insertion delay | 350 ps at most | 438.0 ps | `make measure-clock_tree`, run 27 with its SPEF | open |
| `clk_dsp` skew | 80 ps at most | 110.2 ps (327.8 to 438.0 ps) | as above | open |
| scheduled offsets | within +/-150 ps, with the path served | cache SRAMs -122.3 to -57.1 ps; buffer SRAMs -101.0 to -77.9 ps (planned -60) | `make measure-clock_offsets`, run 27 with its SPEF | met |
| hold buffers | 10% of cell area at most | 3.32% (592.7 of 17,870.7 um2) | `make measure-hold_buffers`, run 27 | met |
| idle power | 15% of full load at most | 13.73% (3.085 of 22.476 mW at TT); the clock tree is 61.5% of idle power, the always-on `clk_dsp` tree from the mux 53.6% | `make measure-power`, run 27 | met |
| SLVT share | 28% of cells at most | 7.36% (8.21% of area) | `make measure-slvt_share`, run 27 | met |
| outline | 1.6:1 at 54% utilization, frozen | core 287.712 x 179.820 um, 53.99% | `make measure-utilization`, run 27 | met |
| signal layers | M1 to M7 | M2 to M7 | `flow/config.mk` | met |
| static IR drop | 3% a rail at most | 0.75% on VDD, 0.69% on VSS, fed at the chip's M8 crossings; 42.4 mW in the workload at TT | `signoff run`, run 24 | met |
| placed cells | about 50,000 planned | 128,677 synthesized at S = 1 | `signoff run`, run 24 | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 15 chains of 800 or 801 flops and one of 244 (12,245 scan flops); the shift test flushes 1,611 bits with no error | `make scan-shift`, run 27 | met |

## Open items

- Clock tree (DR-09): insertion 438.0 ps and skew 110.2 ps on the routed
  SPEF (run 27, the same route as run 26). Three kinds of tree have missed both limits: the
  flow's tree with split root gates (runs 22 to 27), trunks built by
  script (run 25, 459.2 and 507.7 ps on placement parasitics) and gate
  copies without delay buffers (run 28: 442.6 ps and 154.7 ps at global
  route, against 515.3 ps and 133.1 ps for the flow's tree read the same
  way). The registers fall into 127 groups by their nearest clock gate,
  each within a few ps, and the skew is set by a few groups at each end
  (`runs/27-eco-patches.rst`). A probe that delayed the 11 earliest gates
  with 17 BUFx2 cells read a skew of 71.6 ps, so padding the early gates
  in the ECO is the next step for skew. The insertion delay is held by
  the tree's depth: the mean register arrival is 377.7 ps.
- Whole sign-off on run 27: not run to its end in one run. The checks
  that the new GDS and route reach (drc, lvs, routing, slack, electrical)
  pass on run 27; `runs/signoff.csv` still holds run 24's whole run.
- The ECO's route routes every net again (2 h 36 min, 41.9 GB). A route
  that kept the untouched wires stopped with DRT-1231 after 1 h 54 min
  and took as long a pass as a full route (`runs/27-eco-patches.rst`).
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | flow stages, results under `build/flow`; `eco` extracts the routed database (`flow/eco_extract.tcl`), repairs it (`flow/eco.tcl`) and routes every net again in a third process (`flow/eco_route.tcl`); `final` routes, runs the ECO, and writes the GDS and the routed picture |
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
