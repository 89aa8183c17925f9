# pst: burst-mode polarization-state tracker

`pst` is the hard macro that tracks the polarization state of each source of
a 72 GBd optically switched coherent receiver. At a slot grant it reads the
source's Jones matrix from a 1,024-entry cache, extrapolates it by the stored
drift and sends it to the full-rate equalizer within 13 cycles. During the
burst it stores the preamble, corrects the matrix in Stokes space, refines
it with a data-aided LMS loop over the stored preamble, and writes the
refined matrix and a new drift back to the cache. It is built flat in ASAP7
at 1.125 GHz on `clk_dsp`, with 16 SRAM macros.

![placed layout, run 09](runs/images/placed-09.png)

**Status: not signed off.** The first full pass (run 09) went through
clock tree synthesis and global routing, and was stopped in detailed
routing, so there is no GDS and no `signoff` verdict on a final database
yet. Every sign-off check that needs one stands open in `signoff/pending`.
Placed setup timing met its stage goal once (run 12) and missed it on the
next placement (run 14, -107.8 ps in the extrapolator), the clock tree
misses its insertion and skew budgets, and idle power was 28% of full load
against 15% before the valid bits got clock gates.

The bench and mutant figures come from the commit that holds this README.
The routed-stage figures and the picture come from run 09
(`runs/09-first-full-pass.rst`), built from commit 97ffea9: the RTL of
commit 4ae9c18 with the flow of that time. The placed figures of runs 12
and 14 come from commits b07ffbd and dea3381. No flow of this commit has
been routed.

## Targets

| target | limit | measured | source | status |
|---|---|---|---|---|
| grant to extrapolated matrix | 13 cycles at most | 13 | bench, every run with grants | met |
| gradient loop round trip | 9 cycles at most | 9 | bench run roundtrip | met |
| full-buffer pass | 2,048/S cycles | 2,048 at S = 1 | bench run workload | met |
| `clk_dsp` 1.125 GHz, setup at SS with OCV, placed | -44 ps or better (stage goal) | -107.8 ps at this RTL (run 14); -43.8 ps at commit b07ffbd (run 12), -75.2 ps there without the SRAM offset | runs 14 and 12, ideal clocks, SRAM clock modelled 80 ps early | open: met in run 12, missed in run 14 |
| shift mode, placed | clean | setup +4,011.9 ps, hold +0.3 ps at FF | run 12, shift SDC | met |
| setup at SS, routed | slack 0 or more | -259.4 ps at global route, no repair | run 09, global-route parasitics | open |
| hold at FF, routed | slack 0 or more | -105.7 ps at global route | run 09 | open |
| `clk_dsp` insertion delay | 350 ps at most | 605.0 ps (run 09, repaired); 488.7 ps (run 13 trial, unrepaired) | `make measure-clock_tree` | open |
| `clk_dsp` skew | 80 ps at most | 238.3 ps (run 09); 113.3 ps (run 10 trial), 125.3 ps (run 13 trial) | as above | open |
| scheduled offsets | within +/-150 ps, with the path served | -64 to +102 ps at the SRAM clock pins, against -100 and -60 ps planned | `make measure-clock_offsets`, run 09 | within the limit, schedule not built |
| hold buffers | 10% of cell area at most | 4.40% | `make measure-hold_buffers`, run 09 after the tree | met after the tree, not routed |
| idle power | 15% of full load at most | 28.34% (8.25 of 29.10 mW, typical corner) | `make measure-power`, run 09 after the tree | open |
| SLVT share | 28% of cells at most | 5.33% | `make measure-slvt_share`, run 09 after the tree | met after the tree, not routed |
| outline | 1.6:1 at 54% utilization | 279.072 x 174.420 um core, 53.93% placed (run 14); 56.06% after the tree (run 09) | `make check_floorplan`, `make measure-utilization` | open, not frozen |
| signal layers | M1 to M7 | flow routes M2 to M7 | `flow/config.mk` | not routed |
| static IR drop | 3% a rail at most | not measured | feed points in `signoff/pst_ir_sources.toml` | open |
| placed cells | about 50,000 planned | 121,099 synthesized at S = 1 | run 14 | plan corrected, see the specification's Size |
| scan | 16 chains, 15 balanced within 5% | 15 x 801 or 802 flops, 1 x 244; shift test passes | scan shift test on run 09's clock-tree netlist | met after the tree, not routed |

## Open items

- Detailed routing, GDS, the hand-off views (LEF, Liberty, SPEF) and the
  whole `signoff` run. Run 09's detailed route ended its first iteration
  with 37,617 violations after 52 minutes at 39.7 GB and was stopped.
  Global routing had no overflow (20.2% of resources, M2 at 37.8%).
- Setup: at global route (run 09) the worst paths run from the TQ macros
  through the scrub comparison into the 1,024 age-saturated bits (-259.4
  ps), so placement parasitics are far too hopeful here. At placement (run
  12) the valid-bit row lookup was the worst path (-43.8 ps); in run 14 the
  extrapolator's G5 to G6 and G7 to G8 stages are (-107.8 ps). Placement
  moves unchanged paths by 50 to 110 ps between runs (run 11), so those
  stages need restructuring.
- Clock tree (DR-09): run 09's tree misses insertion and skew. The scripts
  of this commit split the cache root gate by region (run 10: register
  spread 73.2 ps on run 09's placement) and clock each column of SRAMs from
  its own copy of the root gate (run 13: SRAMs 22 to 110 ps early on run
  12's placement). Insertion is still 435.5 ps on the flow's estimate
  (488.7 ps by the measurement script, which takes the platform's clock
  wire resistance), and three cache SRAMs sit beyond -150 ps by the
  script. These trees have not been repaired or routed.
- Idle power: in run 09 the 2,048 valid and age-saturated bits and the
  trunk to the root gates ran in idle. The bits are now written in groups
  of 32 with leaf clock gates (64 gates; 424 ungated always-on flops
  instead of 2,472 in synthesis); the power has not been measured again.
- Mutants: bars met; seven survivors, four argued in `doc/verification.rst`
  as invisible at the ports and three from the timing rework not answered
  yet.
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
