=====================
09 First full pass
=====================

The first pass through clock tree and routing, from an empty build
directory, on commit 97ffea9 (the RTL of commit 4ae9c18 with the flow of
that time, 8 threads). Synthesis kept the load enables of the four
root-gated units as multiplexers (run 08), which raised the flat count from
118,535 to 127,105 cells. The flow SDC was meant to model the SRAM clocks
80 ps early before the tree, but its pin pattern matched nothing, so
placement ran with ideal clocks everywhere. The run reached global routing.
Detailed routing was stopped after its first iteration, and no GDS was
written.

Stages
======

===================================== =================== ===============
stage                                 figure              source
===================================== =================== ===============
synthesis                             127,105 cells       synth_stat
floorplan                             49,736.3 um2 core   floorplan log
placement, setup at SS (ideal clocks) WNS -60.4 ps,       3_place timing
                                      TNS -3,220.7 ps
placement, setup at FF                +249.9 ps           3_place timing
clock tree, before repair             WNS -106.2 ps,      4_1_cts log
                                      hold -148.5 ps
clock tree, after repair              WNS -3.0 ps,        4_1_cts log
(placement parasitics)                TNS -10.4 ps,
                                      hold +9.4 ps
global route                          no overflow, 20.2%  5_1_grt log
                                      of resources
global route, setup at SS             WNS -259.4 ps,      run script
(global-route parasitics)             TNS -420.5 ns
global route, hold at FF              WNS -105.7 ps,      run script
                                      TNS -21.9 ns
detailed route, first iteration       37,617 violations   5_2_route log
                                      in 52 minutes
===================================== =================== ===============

Repair after the tree inserted 10,771 hold buffers and 212 setup buffers,
and resized 582 cells, in 21 minutes. Most hold misses before it were on
scan inputs and on functional inputs timed with ``clk_scan``, between the
slot and ``clk_dsp`` trees, which the flow SDC leaves free so that shift
paths get repaired.

The first global route ran the flow's repair on global-route parasitics.
Its worst slack stayed at -64.8 ps for 20 minutes (the cache request
arbitration into the write buffer's mask), so it was stopped, and global
routing was run again without repair. Slack on global-route parasitics is
much worse than on placement parasitics: the worst setup paths run from
the TQ macros through the scrub comparison into the 1,024 age-saturated
bits (-259.4 ps), and the worst hold paths sit in the extrapolator, whose
subtree spread over 157 ps. Detailed routing then ended its first
iteration with 37,617 violations at a peak of 39.7 GB, and was stopped to
free the machine for the current flow, because at that rate it needed
about two more hours.

Clock tree
==========

The measurement scripts ran on the clock-tree database, after repair, with
placement parasitics and the platform's clock wire resistance:

================================ =============== ==================
figure                           limit           run 09
================================ =============== ==================
utilization                      54% +/- 1       56.06%
clk_dsp insertion delay          350 ps          605.0 ps
clk_dsp skew                     80 ps           238.3 ps
SRAM clock offsets               +/-150 ps       -64 to +102 ps
hold-buffer area                 10%             4.40%
SLVT share                       28% of cells    5.33%
idle against full-load power     15%             28.34%
(typical corner, gate level)                     (8.25 of 29.10 mW)
================================ =============== ==================

With the clock wires estimated on M5, as the flow does, the latest flop is
at 513.9 ps. The cache subtree, which spans the cache columns and the
extrapolator, came out 90 ps later than the other units, and the tree
builder delayed the buffer and cache gates to balance their short trees,
so the buffer SRAMs, hung on their gate's subtree, arrived late. Run 10
addresses both. The idle power is mostly the clock tree (4.3 mW) and the
clock pins of 2,471 always-on flops without a gate, of which the 2,048
valid and age-saturated bits are most: each bit has its own write enable,
so synthesis infers no gate for them.

The scan shift test (``tests/scan/scan_shift.py``) passes on the netlist
written from the clock-tree database, with its hold buffers: 12,271 scan
flops in 16 chains, 1,601 bits checked, no error. The netlist's 16 SRAM
clock nets had the names of their buffers, which Yosys refuses, so they were
renamed in the test's copy; the flow of this commit names them apart.

Excerpts of the global-route slack, the congestion report and the repair
are in ``runs/reports/09-route-excerpts.txt``. The placed layout is
``runs/images/placed-09.png``.

Not done: detailed routing, fill, GDS, the hand-off views and the
``signoff`` run on a final database.
