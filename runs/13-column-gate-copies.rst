==========================
13 Column SRAM gate copies
==========================

A trial of the clock tree on run 12's placement (commit b07ffbd), with the
clock-tree scripts of this commit, stopped before timing repair. It answers
the failure of run 12's tree, where one gate copy for all twelve cache
macros, or a copy on the weak mux output, left the SRAMs late.

- Each column of SRAM macros (six columns of one to three cache macros,
  two of two buffer macros) gets its own copy of its unit's root gate,
  beside its clock pins.
- A copy is fed only from an upper net of the root tree, never from the
  mux output or a leaf net, and feeds more than 40 um away are penalized.

Arrival of the rising clk_dsp edge at the slow corner with the 5% late
derate, clock wires estimated on M5, before repair:

=============================== ========== ==========
sinks                           min (ps)   max (ps)
=============================== ========== ==========
always-on flops, no gate        333.7      391.0
always-on flops, leaf gates     327.3      417.2
loop gate                       342.1      367.3
Stokes gate                     366.7      392.1
cache gate copies (four)        342.0      435.5
buffer gate                     373.7      375.8
cache SRAMs                     240.9      329.3
buffer SRAMs                    275.8      287.5
=============================== ========== ==========

The SRAMs now arrive before the registers at both units, 22 to 110 ps
(cache) and 64 to 76 ps (buffer) before the mean register arrival of 351.4
ps taken before they were hung. The register spread is 108.2 ps, wider than
run 10's 73.2 ps, mostly from the first cache copy's subtree (386.9 to
435.5 ps).

The measurement scripts (platform clock wire resistance, ``make
measure-NAME MEASURE_ODB=...``) read insertion 488.7 ps and skew 125.3 ps.
Their offset table puts the cache SRAMs at -41.2 to -160.5 ps from the mean
flop latency of 411.2 ps, three pins beyond -150 ps. The worst path through
those pins, a TQ read into the G3 age register, has a slack of -23.2 ps
with the offsets and -42.8 ps with each pin at its own latency, and the
worst path with the pins at the mean latency is -146.2 ps (a TQ read into
an age-saturated bit). The script stopped at the buffer SRAM row with no
propagated clk_dsp arrival at those pins, so that row is not measured.

Not done: timing repair, routing, and a measurement on extracted parasitics.
