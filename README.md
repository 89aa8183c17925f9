# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![placed layout, run 16](runs/images/placed-16.png)

**Status: not signed off.** The RTL of this commit placed within the
stage goal (run 16: -41.1 ps against -44 ps, shift clean), and its clock
tree was repaired to -0.8 ps setup and +8.4 ps hold on placement
parasitics (run 18). Global routing had no overflow, but on global-route
parasitics setup is -218.9 ps and hold -175.7 ps before repair, and the
repair there did not finish. There is no detailed route, GDS or `signoff`
verdict on a final database yet. Every check that needs one stands open in
`signoff/pending`. The clock tree misses its insertion and skew budgets.

The bench and mutant figures come from the commit that holds this README.
The placed figures and the picture come from run 16 (commit 6bc124b, the
RTL of this commit), the tree and global-route figures from run 18 (the
same RTL with the flow of commit 621b6dc). Runs 09 to 14 are earlier RTL.

## Targets

| target | limit | measured | source | status |
|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | bench, every run with grants | met |
| gradient loop round trip | 9 cycles at most | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | bench run workload | met |
| `clk_dsp` 1.125 GHz, setup at SS with OCV, placed | -44 ps or better (stage goal) | -41.1 ps (run 16); -93.2 ps with the func SDC alone, which has no SRAM offset | run 16, ideal clocks, SRAM clock modelled 80 ps early | met |
| shift mode, placed | clean | setup +3,953.1 ps, hold +0.2 ps at FF | run 16, shift SDC | met |
| setup at SS, routed | slack 0 or more | -0.8 ps after the tree (placement parasitics); -218.9 ps at global route before repair | run 18 | open |
| hold at FF, routed | slack 0 or more | +8.4 ps after the tree; -175.7 ps at global route before repair | run 18 | open |
| `clk_dsp` insertion delay | 350 ps at most | 551.7 ps | `make measure-clock_tree`, run 18 after the tree | open |
| `clk_dsp` skew | 80 ps at most | 131.6 ps | as above | open |
| scheduled offsets | within +/-150 ps, with the path served | cache SRAMs -160.0 to -102.8 ps (two beyond the limit), read slack +5.9 ps with and -149.2 ps without; buffer row not measured (script stops) | `make measure-clock_offsets`, run 18 | open |
| hold buffers | 10% of cell area at most | 3.34% | `make measure-hold_buffers`, run 18 after the tree | met after the tree, not routed |
| idle power | 15% of full load at most | 28.34% in run 09; not measured on this RTL (Verilator internal error on the run 18 netlist) | `make measure-power` | open |
| SLVT share | 28% of cells at most | 6.35% | `make measure-slvt_share`, run 18 after the tree | met after the tree, not routed |
| outline | 1.6:1 at 54% utilization | 282.096 x 176.310 um core, 54.05% placed (run 16); 55.94% after the tree (run 18) | `make check_floorplan`, `make measure-utilization` | open, not frozen |
| signal layers | M1 to M7 | flow routes M2 to M7 | `flow/config.mk` | not routed |
| static IR drop | 3% a rail at most | not measured | feed points in `signoff/pst_ir_sources.toml` | open |
| placed cells | about 50,000 planned | 127,568 synthesized at S = 1 | run 16 | plan corrected, see the specification's Size (121,099 there, run 14) |
| scan | 16 chains, 15 balanced within 5% | 15 x 801 or 802 flops, 1 x 244; shift test passes | scan shift test on run 09's clock-tree netlist | met after the tree, not routed |

## Open items

- Global route and beyond (run 18): on global-route parasitics the
  extrapolator's stages lose up to 219 ps. Adjacent stages hang on
  different copies of the cache root gate, which drift 84 ps apart on
  routed clock nets, and long data nets on M2 and M3 cost three times the
  placement estimate. Repair there is slow (about 10 s an iteration).
  Detailed routing, GDS, the hand-off views and the whole `signoff` run
  remain.
- Clock tree (DR-09): insertion 551.7 ps and skew 131.6 ps by the
  measurement script; two cache SRAMs beyond -150 ps; the script stops on
  the buffer SRAM row.
- Idle power has not been measured on this RTL: Verilator 5.046 stops with
  an internal error on the run 18 netlist.
- Mutants: bars met (27 of 30, 16 of 20 in control). `packet_read_take`
  stuck at 0 is visible at the ports through the scrub window but needs
  packet spacing that the model refuses; it is listed in
  `doc/verification.rst` with the other survivors.
- The specification's Size section still gives run 14's 121,099 cells;
  this RTL synthesizes to 127,568 (run 16).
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages, results under `build/flow`; `final` writes the GDS and the routed picture |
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
