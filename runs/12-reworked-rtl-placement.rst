============================
12 Reworked RTL, placement
============================

This run placed commit b07ffbd from an empty build directory (8 threads):
the reworked grant path (run 11), the grant wake from the last synchroniser
stage, and the flow SDC that now models the SRAM clocks 80 ps early before
the tree. Synthesis gave 123,580 cells. Every floorplan check passed: core
280.368 x 175.230 um, die 287.280 x 179.550 um, 53.58% placed.

================================= ============== =============== ============
placed, ideal clocks              setup SS       TNS SS          hold FF
================================= ============== =============== ============
flow SDC, SRAMs 80 ps early       -43.8 ps       -1,837.2 ps     +0.2 ps
func SDC (no early SRAM clock)    -75.2 ps       -11,503.4 ps    -2.4 ps
shift SDC                         +4,011.9 ps    0               +0.3 ps
================================= ============== =============== ============

With the early SRAM clock that the plan of record schedules, the worst path
runs from the grant event register through the valid-bit row lookup into
the write buffer's row-valid register, and the stage goal of -44 ps (5% of
the period) is met, by 0.2 ps. Without the offset the worst slack is -75.2
ps; the failing paths of that case were not listed. Shift mode is clean.
The func and shift figures come from each mode's own SDC read alone on the
placed database. The ten worst endpoints and the worst path are in
``runs/reports/12-place-timing.txt``, and the layout in
``runs/images/placed-12.png``. No trial global route was run on this
placement; the congestion at global route of run 09, whose core is 1.2% larger, is in run
09 (no overflow, 20.2%).

The clock tree was then built on this placement twice.

- With the scripts of this commit, the register tree came out as in run 10,
  but the cache SRAM gate copy ended 100 to 133 ps after the mean register
  arrival, late instead of early: the refeed rounds chose a feed whose
  arrival they had measured at 392.6 ps, and the macros were at 452 to 484
  ps once it was restored. Timing repair held at -139 ps on the SRAM input
  pins for 20 minutes and was stopped.
- A trial that fed the gate copies from the earliest net, the mux output,
  loaded the weak AO22 mux so much that every register moved about 90 ps
  later (440 to 516 ps), and the SRAMs still arrived 2 to 65 ps late. That
  version of the script was not kept.

So the SRAM offsets are not yet built as the clock schedule asks. A gate
copy for each macro column, driven from a strong buffer of the upper tree
rather than from the mux, is the next step. Nothing past the clock tree was
run on this placement.
