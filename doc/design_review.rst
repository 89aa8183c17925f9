=============
Design review
=============

The plan was reviewed before any RTL by readers who had no part in it and
worked concrete cases through it. A second reading of the plan and the
requirements added six cases, all built into the design from the start. Each
case is listed below with its fix and the test or run that covers it. The
status column gives the result of that test on the design as it stands; the
bench runs are described in the verification plan.

First review
============

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-01
     - A new preamble arrives while the loop still reads the single-port buffer, so a beat is lost or a block mixes two bursts.
     - high
     - The loop stops reading at the registered burst start, drops the partial block, and writes back the W of the last finished block first.
     - bench run cut
     - passes
   * - DR-02
     - Bursts bound to grants by order, in a queue that stalls the grant path. An empty slot shifts every later write-back by one source.
     - high
     - Extrapolation never stalls. Slot starts cross with the grants, a burst binds to the slot that started last, and unused slots retire.
     - bench runs slots and workload
     - passes
   * - DR-03
     - Entries after reset hold random data and nothing reads quality.
     - high
     - A valid bit per entry, cleared by reset in one cycle. An invalid entry reads as identity.
     - bench run reset; every bench run on the synthesized netlist and on run 22's final netlist from all ones and three random start states (``signoff`` gatesim)
     - passes
   * - DR-04
     - One Newton step from 1 does not renormalize a large drift (n = 2 leaves half the power).
     - medium
     - ``U + D * age`` is saturated so that n < 4, and 1/sqrt(n) comes from a seed table and one Newton step.
     - bench run drift, extrapolator model sweep
     - passes
   * - DR-05
     - The stored time wraps every 13.74 s, so an old entry gets a small age.
     - medium
     - The age saturates at 2^22 units and a scrub at each quarter of the wrap marks old entries.
     - bench run wrap
     - passes
   * - DR-06
     - The write-back keeps the burst's carrier phase, so the stored drift jumps.
     - high
     - The common phase is removed before the projection.
     - bench run drift
     - passes
   * - DR-07
     - The burst context holds no age, so back-to-back bursts of one source double the drift.
     - medium
     - The entry is read and extrapolated again at the first preamble beat, and the context keeps its age.
     - bench run drift
     - passes
   * - DR-08
     - The cache macros do not fit the planned east rows.
     - medium
     - Each bank's three macros are stacked unrotated in a column (126 um of macros and two 1.152 um gaps), in two mirrored pairs of columns.
     - floorplan stage and layout picture
     - passes: the floorplan stage failed once on a macro placed outside the core and passes on the frozen outline; routed picture of run 27
   * - DR-09
     - The ``clk_dsp`` insertion delay exceeds 350 ps with a stock tree behind the mux and root gates.
     - medium
     - A hand-built trunk from the south-centre port, with the mux and root gates in place of buffer stages. Leaf clock gates only in the always-on logic, so no clock passes two gates.
     - insertion and skew script after the clock tree (runs 08 and 09)
     - open: 438.0 ps and 110.2 ps of skew on the routed SPEF of run 26 (run 27 has the same route); gate copies without delay buffers (run 28) and trunks built by script (run 25) missed too; delaying the early clock gates in the ECO (run 29) read 72.5 ps of skew but missed setup and hold on its route; SLVT tree buffers from the start with gate balancing in the tree and global-route hooks (run 30) read 75.9 ps of skew and 431.4 ps on its SPEF with slack and electrical passing, its other sign-off checks not run; the release run 31, the same flow from an empty build on its own placement, read 57.9 ps of skew and 383.8 ps of insertion on its SPEF, and its sign-off failed in shift at the tester ports; release run 35, on the mended RTL, read 72.1 ps of skew and 389.0 ps of insertion on its SPEF; run 36, the clock slew ECO on run 35's route, read 62.0 ps and 378.9 ps; run 37, the same ECO with the new buffer driven from the leaf net, read 106.3 ps and 423.2 ps, its four registers one buffer stage below their leaf net; run 38, run 37's database with the cut spacing step (signed off), read 106.1 ps and 423.0 ps; run 39, the ECO with the sibling buffer again followed by the hold, marker and cut steps and the design of record (signed off), read 61.8 ps of skew (met) and 378.7 ps of insertion
   * - DR-10
     - Three limits misstate the requirements: pass cycles without S, macro power counted twice in IR, and the cell ceiling.
     - medium
     - The pass goal multiplies by S. The macros' power views are derived without their own power. The ceiling is kept and S is set from the count.
     - bench FIGURE lines and goals, sign-off power and IR reports, size table
     - passes: in run 26's sign-off run the macros draw 0.076 mW of pin power and no internal or leakage power, and the IR analysis totals 41.9 mW, the cells' 21.9 mW and 20.0 mW of macros

Second review
=============

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - case
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - Nine grants before any slot start overflow the pending-slot queue, and every later burst takes the next source's entry.
     - high
     - A count of dropped slots. While it is nonzero, each slot start starts an anonymous slot with no write-back and leaves the queue alone.
     - bench run slots
     - fixed, passes
   * - 2
     - A drift measured over a short interval ruins the extrapolation after a long pause.
     - high
     - The new drift is filtered, ``D' = D + (U_ref - U_raw) / max(age, T)``, with T set by packet.
     - bench run drift, write-back model test
     - fixed, passes
   * - 3
     - Removing the common phase by the trace fails when the channel is a 180-degree Stokes rotation away from the cached matrix.
     - high
     - The common phase is half the phase of det(W). The sign of the trace only chooses between the two roots.
     - bench run drift, write-back model test
     - fixed, passes
   * - 4
     - A packet write of one field validates two random fields.
     - medium
     - A write to an invalid entry writes the defaults of the other two fields in the same cycle.
     - bench run packets
     - fixed, passes
   * - 5
     - A burst cut before its first block writes back the previous source's matrix.
     - high
     - A burst writes back only when at least one block of its own has finished.
     - bench run cut
     - fixed, passes
   * - 6
     - With no grants for a full wrap, no time reaches the scrub and old entries look fresh.
     - medium
     - A network-time counter in ``clk_slot``, loaded by grants, sends quarter events across on its own.
     - bench run wrap
     - fixed, passes
