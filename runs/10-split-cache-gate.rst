===========================
10 Split cache gate, trial
===========================

This trial built the clock tree again on run 09's placement, with the
scripts of this commit, and stopped before timing repair. It did not go on
to routing. It changed three things against run 09.

- The cache root gate is split into four copies on the same enable and
  test enable, each for the registers of one region (k-means on their
  locations), so that no subtree spans the cache columns and the
  extrapolator at once.
- The SRAMs of each unit are clocked from a further copy of their root
  gate, fed from the root tree ahead of the gated subtrees, instead of a
  buffer on the gated subtree. In run 09 the tree builder had delayed the
  buffer and cache gates to balance them, so no net behind them was early.
- The clk_dsp mux is no longer moved to the port before the tree, because
  the tree builder moves it to the root of the tree (86 um north of the
  port) in any case.

Register clock arrival at the slow corner with the 5% late derate, after
the SLVT swap, by the gate that each register is behind:

========================== ========= ========= ========= =========
registers                  run 09    run 09    run 10    run 10
                           mean (ps) max (ps)  mean (ps) max (ps)
========================== ========= ========= ========= =========
always-on, no gate         394.4     422.2     415.8     439.5
always-on, leaf gates      384.0     419.2     397.0     425.9
loop gate                  369.6     377.7     382.3     390.0
Stokes gate                365.7     383.0     384.8     401.1
cache gate (one in run 09) 469.0     513.9     390.9     409.9
  to 393.7 (four copies)
buffer gate                464.1     493.5     379.3     381.9
cache SRAMs                375       394       327.7     344.3
buffer SRAMs               483       494       319.7     324.6
========================== ========= ========= ========= =========

Without the SRAMs the spread of register arrivals fell from 171.5 ps
(342.4 to 513.9) to 73.2 ps (366.3 to 439.5), inside the 80 ps skew
budget. The SRAM clocks now arrive 60 to 80 ps before the mean register
arrival, where the clock schedule asks for 100 ps at the cache and 60 ps at
the buffer. The cache group's gate copy drives twelve macro buffers across
four columns and reaches no earlier than 312 ps from any feed.

Insertion is still over budget: the latest register is at 439.5 ps against
350 ps. The port driver and the mux take 76 ps before the tree, and the
tree builder balances every branch to the latest gated one.

The table above comes from the trial script, with clock wires estimated on
M5 as the flow does. The measurement scripts, which take the platform's
clock wire resistance when there is no SPEF, read this database as follows
(``make measure-NAME MEASURE_ODB=...``): insertion 499.9 ps, skew 113.3 ps
(386.6 to 499.9 ps), utilization 54.44%, SLVT 5.49% of cells. The offset
script stopped with no propagated arrival at the buffer SRAM clock pins
behind the gate copy, so the offset table of this tree is not measured.

What was not done: timing repair, routing, and the offset table with and
without offsets.
