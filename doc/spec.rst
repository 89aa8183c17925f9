================================
pst polarization-state tracker
================================

The ``pst`` hard macro tracks the polarization state of each source of a
72 GBd optically switched coherent receiver. A burst from a known source
arrives after a slot grant. At the grant, ``pst`` reads the source's Jones
matrix from a cache, extrapolates it by the stored drift, and sends it to the
full-rate equalizer, so that the equalizer starts the burst with a good
matrix. During the burst, ``pst`` stores the preamble, corrects the matrix
in Stokes space, refines it by a data-aided LMS loop over the stored
preamble, sends the refined matrix east and writes it back to the cache with
a new drift estimate.

The macro runs at 1.125 GHz on ``clk_dsp`` (888.889 ps) and is built flat in
the ASAP7 kit. This document is the specification of its architecture, the
pipelines and their latencies, the clock and reset plan and the floorplan.
The arithmetic of each unit is given in the unit sections under `Units`_.
What you see at the ports and in the registers, with the port rules and the
outcome of colliding requests, is given in the interface document (*pst
interface*). The source of every figure is the Hochtor-PST hand-off sheet;
the plan of record (Hochtor-PST architecture) gives the unit split and the
pipelines.

Parameters
==========

========== ========= ===================================================
name       value     meaning
========== ========= ===================================================
``S``      1         symbols per cycle in the gradient loop (1 or 2)
========== ========= ===================================================

``S`` is a parameter of ``pst`` and its default is the built setting. It is
chosen from the cell count (see `Size`_).

Jones cache
===========

The cache holds one entry for each of the 1,024 sources, in four banks
(``bank = source[1:0]``, ``row = source[9:2]``). Each bank has three
memories, one for each field:

======= ====================== ==========================================
field   memory                 contents
======= ====================== ==========================================
U       ``fakeram_256x64``     the unitary matrix (``a``, ``b``)
D       ``fakeram_256x64``     the drift (``da``, ``db``)
TQ      ``fakeram7_256x32``    ``t_last`` and ``quality``
======= ====================== ==========================================

The field formats, the age unit and the invalid-entry defaults are given in
*pst interface*, Cache entries. Each entry's valid and age-saturated bits
are kept in registers, so that reset clears every valid bit in one cycle.

The cache serves five requesters, one access per bank and cycle, in this
fixed priority: grant read, burst-context read, write-back, packet access,
scrub. A write waits in a one-entry write buffer. A read of the entry in the
write buffer returns the buffered fields (forwarding). The order that the
ports show where requests meet on one entry is given in *pst interface*,
Collisions.

Age and scrub
-------------

``age = (t_grant - t_last) mod 2^24``, saturated to 2^22; an age-saturated
entry has age 2^22. ``t_grant`` is ``slot_time[31:8]`` of the grant (for a
context read, of the slot).

``pst`` keeps a network-time counter in ``clk_slot``. It counts every
``clk_slot`` cycle and is loaded with ``slot_time`` (plus one, for the tick
of the load) by each grant. Each time its bits 31:30 change, a quarter event
with the new value ``q`` crosses to ``clk_dsp``, also when no grants arrive.
At a quarter event the scrub reads every valid entry's TQ at the lowest
priority and marks it age-saturated when ``(q * 2^22 - t_last) mod 2^24``
exceeds 2^23. A scrub takes 256 cycles when nothing else uses the cache; a
second quarter event during a scrub restarts it with the new ``q``.

Slots and bursts
================

Grants, slot starts and quarter events cross into ``clk_dsp`` through the
grant FIFO, in their order on the slot port. Each grant is extrapolated at
once and never waits for a burst. Its ``{source, slot_time}`` then waits in
the pending-slot queue of ``pst_ctrl_slots``, and each burst start on the
tap binds to a slot by the rules of *pst interface*, Slots and bursts.

Burst timeline
==============

The sequence of one burst, each step after the previous one:

1. Burst start (``tap_burst_start``, registered). A running burst is cut,
   with the outcome given in *pst interface*, Collisions. The Stokes sums are
   cleared.
2. Context read. The bound slot's entry is read and extrapolated again with
   the slot's time into the burst context: ``U_last``, ``D``, ``t_last``,
   quality, valid, age, ``U_raw = U_last + D * age`` (saturated) and the
   normalized ``U_ext``. The read comes after any write-back of the previous
   burst has reached the write buffer, so it sees that write. A burst with no
   slot takes the invalid-entry context (``U_ext`` = identity).
3. Preamble. Each preamble beat is written into the training buffer at row
   ``beat index`` (bank ``j`` holds symbols ``2j`` and ``2j+1``) and added
   into the Stokes sums. N = 8 x (preamble beats) symbols.
4. Stokes correction. Once the preamble has ended and the context is ready,
   the solver forms ``W0 = C * U_ext`` (see the Stokes unit). W0 leaves east as
   type 1 and loads the loop's coefficient register.
5. Loop. The loop starts exactly ``L_START`` = 512 cycles after the cycle in
   which the last preamble beat was registered, and runs P passes over the N
   stored symbols, S symbols a cycle, with one coefficient update per block of
   B symbols (see the LMS unit). The solver always finishes inside
   ``L_START``; the fixed start makes the loop's timing depend on the preamble
   alone.
6. Burst end. After the last pass, the last full block's update lands; the
   refined W leaves east as type 2, and the write-back unit computes and
   writes the new U, D and TQ of the bound slot's entry.

Latencies
=========

Grant latency
-------------

The grant path is counted from the first ``clk_dsp`` edge at which the grant
FIFO presents the grant (E0) to the edge that loads the east output register
(E13): 13 cycles, never more, whatever else is running. Stages:

===== =============================================================
stage work
===== =============================================================
G0    dequeue, register source and time
G1    SRAM address and chip enable at the macro pins; valid bits
G2    SRAM read; age
G3-4  ``D * age``
G5    ``U + D * age``, saturated
G6-7  ``n = |a|^2 + |b|^2``
G8    seed table
G9-10 Newton step
G11   scaling by ``1/sqrt(n)``
G12   saturation, expansion into four terms, east output register
===== =============================================================

E0 is defined at the ports in *pst interface*, Cycles. The bench measures the
latency from the ports, with ``clk_slot`` edges placed away from ``clk_dsp``
edges. It is the number of ``clk_dsp`` edges from E0 to the edge after which
``coef_valid`` shows the grant (type 0, its source). The bench prints the
largest as ``FIGURE grant_latency_cycles``.

Loop round trip
---------------

A symbol read from the buffer at cycle c uses the coefficient register as it
stands in that symbol's butterfly stage. A block's update lands so that the
first symbol to use it is read at cycle ``c_last + 9``, where ``c_last`` is
the read cycle of the block's last symbol: the round trip from the
coefficient register through butterfly, error and gradient back to the
register is 9 cycles. The bench measures it from the ports: a run with small
blocks and a large step compares the refined W with the model's for round
trips of 7 to 12 cycles and prints the one that matches as ``FIGURE
loop_round_trip_cycles``; no match fails.

Pass time
---------

A pass over a full buffer (2,048 symbols) reads the buffer for exactly
2,048/S cycles, from its first to its last read. The bench derives it from
the ports as the difference in type-2 times between bursts with P and P+1
passes, and prints it as ``FIGURE pass_cycles``, with ``FIGURE
symbols_per_cycle`` from the package constant.

Cache protocol model check
==========================

The Jones cache is read by grants and burst contexts and written by the
write-back unit and by packets, while the scrub marks old entries, so the
order of its requests decides what every grant and burst sees. Two Murphi
models in ``formal/cache/`` check that protocol. ``make model`` translates
them with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs each
for at most five minutes. A run that ends on an error, on the time limit or
without a verdict fails the target. The target is not part of ``make ci``.

Rumur has no option that leaves unused fields undefined. Each model undefines
its idle fields itself (a ``tidy`` procedure after every step), so that two
states differ only in live data, and a read of an idle field stops the run
as an error. ``MODEL_FAULT=N`` builds each model with its own fault ``N``
planted (each model numbers its faults in its header), and ``MODEL_RUNS``
picks the runs.

Models
------

The models are checked at the smallest size at which every requester meets
every other on one entry and one bank: two sources, both in bank 0 (rows 0
and 1), two pending slots and one dropped slot, one packet and one
write-back in flight.

======================= =================================================================
model                   contents
======================= =================================================================
``messages.m``          The units as message handlers: grant FIFO word at G0 (start before
                        grant), slot table, burst start with cut, context read and its
                        result, loop start, block and end, write-back start, request and
                        acceptance, packet request and reply, quarter event, scrub test
                        and end, and reset. The cache answers each request at once from
                        the entry as it stands. Each handler switches on its state, and
                        a message that the state does not expect is an error.
``pipeline.m``          ``pst_cache``, ``pst_ctrl`` (context state machine, capture, loop
                        and write-back handshake), ``pst_ctrl_slots`` and the request side
                        of ``pst_wb`` and ``pst_pkt``, register by register, one rule per
                        ``clk_dsp`` cycle. It has the pending-slot queue, the dropped-slot
                        count, the valid and age-saturated bits, the write buffer with its
                        mask and row-valid bits, the G2 registers, the macros of two banks
                        with their enables and shared address, the scrub row and the root
                        gate enable. Stalls and bypasses are those of the RTL: the fixed
                        priority of the arbitration, the drain held by a macro read, the
                        forwarding in G2, the context read held for the previous
                        write-back, and requests held for the gate.
======================= =================================================================

Each model keeps the entry as the specification gives it beside the design
(a ghost), written in acceptance order, and checks:

================ ==================================================================
property         check
================ ==================================================================
ownership        A write-back is accepted only for a bound burst and writes the
                 entry of that burst's slot. A drain writes the masked fields of the
                 buffered entry alone. A burst binds the oldest announced slot that
                 was not dropped, and the queue and dropped-slot count equal the
                 announced slots.
data             Every grant, context and packet read returns, in G2, the entry as it
                 stood in its G1 cycle before that cycle's writes, with the defaults
                 for an invalid entry and for a burst with no slot. A write to a valid
                 entry changes its own field alone.
order            Writes take effect in acceptance order. A context read comes after
                 the previous burst's write-back (``messages.m``: no write-back builds
                 on an entry that another write-back changed after its context read).
                 A write in the cycle of the scrub's test of its row ends not
                 age-saturated. After a sweep, every entry that was valid and old at
                 the quarter event and not written since is marked, and no entry that
                 was fresh then and not written since is.
deadlock         ``messages.m``: rumur's deadlock check and liveness, so that from every
                 state a context result, the write-back's acceptance, the packet
                 reply, the end of the scrub, the end of the burst and an empty FIFO
                 can be reached with no reset left. ``pipeline.m``: each held request
                 is taken within a bound, and each waiting state has its answer in
                 flight (invariants).
================ ==================================================================

``pipeline.m`` runs in three configurations (constant ``CONFIG``), because
all requesters together with the slot table exceed five minutes:

=========== ===================================================================
run         requesters
=========== ===================================================================
slots       Grants and slot starts through the pending-slot queue, bursts with
            cuts and blocks, write-backs, one reset. No packets and no quarter
            events, and write-backs carry no data.
cache       Grants, bursts bound freely to either source or to none, write-backs,
            packet reads and writes, one reset. No quarter events.
scrub       As cache, with quarter events and the scrub, and no reset.
=========== ===================================================================

What the models leave out, and why the check still holds:

- The solver, the loop and the write-back arithmetic take any number of
  cycles. The cache sees only when their requests rise.
- The extrapolator is two stages instead of ten. Its stages only keep the
  gate open and time the context result, and no requester counts them.
- FIFO words come at least three cycles apart, as the read side sees
  ``clk_slot`` words at 3.6 cycles. ``messages.m`` holds one word in flight,
  since the read side pops faster than words arrive.
- D is left out, because its macro, mask bit and forwarding path are U's.
  In the cache and scrub runs packets read and write TQ alone.
- Ages are not computed. Each write-back version and packet value has a
  fixed age class (old or fresh) for the scrub test.
- The drop count stays below its saturation, and no reset meets a sweep.
- The preamble, the solver and the loop start are one step of the
  sequencer. In the cache and scrub runs a cut burst always writes back, and
  a burst with no slot stands for one that does not.

Decisions
---------

The specification is silent on these points. The models follow the RTL, and
the interface document (*pst interface*, Collisions) now states each one.

- A grant and a context request in one cycle: the grant is taken, and the
  context read follows in the next cycle with no grant.
- A context read with the invalid-entry default takes the valid-bit lookup
  of its cycle, so packets wait for it, but it reads no macro, so the write
  buffer drains beside it.
- A waiting packet request, read or write, holds the scrub, and the drain
  goes ahead of a packet read.
- An entry in the write buffer is tested by the scrub with its buffered
  TQ and counts as valid.
- A reset loses a write in the buffer and clears every valid bit, and the
  age-saturated bits stay hidden behind them.
- A write-back unit start while the unit is busy, and a context result or
  packet reply that no request waits for, are errors of the models.

Results
-------

The runs of ``make model`` on the models of this commit, with 15 threads
(7 min 21 s in all):

============== ============ ============== ======== ======
run            states       rules fired    time     result
============== ============ ============== ======== ======
messages       11,434,428   79,602,780     187 s    pass
pipeline-slots 1,383,872    8,145,116      38 s     pass
pipeline-cache 2,145,330    18,118,854     61 s     pass
pipeline-scrub 4,347,981    40,077,106     113 s    pass
============== ============ ============== ======== ======

No counterexample was found against the RTL. The bounds that
``pipeline.m`` checks on held requests are upper bounds, not the worst
case: a context read is taken within 4 cycles, a write-back within 4 and a
packet request within 8 (5 were seen). The scrub takes a row within 12
cycles as long as no context read comes. Bursts started every six cycles,
each cut at once with its own context read, with packet writes at the
handler's full rate and grants at the ``clk_slot`` rate, held the scrub for
13 cycles. The models give no bound for such traffic, so the scrub window of
*pst interface* holds only for bursts that are not started back to back.

Each model fails on a planted fault (``make model MODEL_FAULT=N``):

====== ================ ================================================ =======================================================
fault  run              planted                                          result (trace depth)
====== ================ ================================================ =======================================================
1      messages         context read sent before the previous             unexpected write-back start (16)
                        write-back is accepted
2      messages         write-back started for a burst with no slot      write-back of a burst with no slot (5)
3      messages         a dropped slot taken as live                     burst bound to a dropped slot (15)
4      messages         a packet accepted while one is in flight         unexpected message (3)
1      pipeline-cache   drain beside a context read                      read of the drained buffer in G2 (5)
2      pipeline-cache   no forwarding                                    read returns data other than the entry's (5)
3      pipeline-scrub   scrub ignores the write buffer                   sweep marks a fresh entry (15)
4      pipeline-scrub   a mark wins over a write in one cycle            a write ends age-saturated in its own cycle (9)
5      pipeline-cache   context read not held for the write-back         context read before the previous write-back (11)
6      pipeline-slots   write-back to the source of the latest binding   write-back to an entry other than its burst's (16)
7      pipeline-slots   dropped-slot count ignored at a slot start       current slot differs from the oldest announced (11)
====== ================ ================================================ =======================================================

Each counterexample is a test of a bench (see *Verification*, Model check).

Clocks
======

========== ============ ================ =====================================
clock      period       source           reaches
========== ============ ================ =====================================
clk_dsp    888.889 ps   receiver PLL     every register but the slot side
clk_slot   3.2 ns       timing link      grant capture, FIFO write side,
                                         network-time counter
clk_scan   10 ns        test pin         every register, in shift only
========== ============ ================ =====================================

Each clock enters on its own port, in the middle of its edge. A clock mux
(``pst_clock_mux``, an AO22 cell with an inverter on ``test_mode``) selects
``clk_scan`` for each domain when ``test_mode`` is 1.

Root clock gates (``pst_clock_gate``, ICG cells) stop the trees of the
buffer, the Stokes estimator, the loop, and the cache with the extrapolator
when they have no work. Their test enable is ``scan_en``. Each enable is a
register beside its gate, set a cycle ahead of the first edge needed, because
a root gate sees its clock about 200 ps before the flops do. The tap, packet
handler, sequencer, coefficient port, FIFO read side and the valid bits are
never root-gated.

Registers with a load enable in the always-on logic get leaf clock gates
from synthesis. In the four root-gated units they keep their load enables
as multiplexers. A leaf gate behind a root gate puts two gates and two
subtrees in one clock path, and the first clock tree built that way reached
610 ps of insertion against the 350 ps budget. The root gate already stops
these units between bursts, so the idle power is not affected.

The root gates of the cache, the Stokes estimator and the loop each drive
thousands of registers across their unit, so the flow splits each into four
copies on the same enable and test enable, and each copy clocks the
registers nearest it. The mux, the gates and the tree buffers are SLVT; the
tree builder takes SLVT buffers from the start, so that it sizes and
balances the tree with the delays it ends with. On run 24's placement that
took the latest register from 508.2 to 463.2 ps and the skew from 132.9 to
86.2 ps, read on placement parasitics (run 30).

The SRAM clock pins are taken off the tree before it is built. Afterwards
each column of macros is clocked from a copy of its unit's root gate,
through one buffer at each macro, at the scheduled offset below.

The tree is balanced where it is built (``flow/clock_balance.tcl``): each
clock gate whose latest register lies within 15 ps of the latest of all
takes the strongest clock gate of its kind that brings its registers
earlier, and each gate whose earliest register lies more than a window
(75 ps) before the latest gets a BUFx2 ahead of its clock pin. The step
runs after the tree on placement parasitics and again before route repair
on global-route parasitics, so placement, routing and repair see the
change. The tree builder's delay buffers are downsized in the same hook,
each to the smallest cell that keeps its loads' clock arrival within 2 ps
and the slew at its loads within 45 ps at the slow corner, 15 ps under the
60 ps clock slew limit for the change to routed parasitics.

Clock schedule
--------------

Scheduled clock offsets are counted from the mean clock arrival of the
``clk_dsp`` flops, and each must lie within +/-150 ps. The planned values
stand in ``constraints/clock_schedule.csv``, which the flow and the
measurement scripts read. Only the SRAM clock pins carry an offset.

============== ======== ===================================== ================= =================
sinks          planned  path served                           run 35 at SS      run 35 at FF
============== ======== ===================================== ================= =================
12 cache SRAMs -100 ps  setup of the cache reads into the age  -104 to -84 ps    -81 to -63 ps
                        subtraction (G2 to G3) and the entry
                        registers
4 buffer SRAMs -60 ps   hold at the buffer SRAMs' inputs: the -73 to -65 ps     -50 to -43 ps
                        tap's writes and the loop's read
                        addresses
============== ======== ===================================== ================= =================

On the final database of run 35 with its SPEF, the worst cache read path
has +45.7 ps of setup slack at SS with the offsets and -67.3 ps with every
SRAM clock pin at the mean register arrival; the hold at the buffer SRAMs'
inputs has +25.7 ps at FF with the offsets and -30.2 ps without. The
buffer read paths have +375.1 ps with the offsets and +287.4 ps without,
so that offset serves only the macros' input hold. On run 24 two buffer SRAMs lay 5 ps beyond the limit; the
global-route hook puts BUFx2 cells ahead of any SRAM clock pin more than
140 ps early (until run 29 the timing ECO on the routed database did, which
took those two to -78 and -79 ps).

Run 09 hung each macro on its own root gate's subtree, which the tree
builder had delayed to balance it, so the buffer macros came out late
(+68 to +102 ps). The flow now clocks each column of macros from its own
copy of the unit's root gate, fed from an upper net of the root tree ahead
of the gate's subtree.

Resets
======

``rst_n`` asserts asynchronously and is deasserted through a two-flop
synchroniser in each clock domain (``pst_reset_sync``). Every other register
resets synchronously or not at all, because ASAP7 has no scan flop with an
asynchronous reset. In test mode the synchronisers are bypassed and
``rst_n`` drives the domain resets directly.

The grant FIFO's pointers are reset on each side. The minimum length of
``rst_n``, what a reset clears and what the ports show during and after it
are given in *pst interface*, Resets.

Scan
====

The project's own scan insertion swaps every flop for ``SDFHx*`` after the
floorplan and stitches 16 chains by location after global placement: 15 in
``clk_dsp``, balanced within 5%, and one in ``clk_slot``. No chain ends on a
synchroniser's first stage. While ``scan_en`` is 1 every macro chip enable is
forced off, so shifting writes no memory. The reset synchroniser flops have
asynchronous reset and are not scanned.

Size
====

The plan of record estimated about 50,000 placed cells. The first flat
synthesis of the full RTL at ``S`` = 1 gives 122,519 cells, 9,284 of them
synthesis buffers (placement run 02 in ``runs/``). A synthesis that keeps
the hierarchy counts them by unit:

============= ======== ======== ===========
unit          cells    flops    area (um2)
============= ======== ======== ===========
u_cache       55,005   4,724    6,834
u_stokes      35,195   2,322    4,299
u_lms         34,418   2,030    4,416
u_wb          8,258    841      1,007
u_coef        3,262    915      469
u_ctrl        2,900    1,094    446
u_pkt         1,493    310      192
u_grant       1,035    300      149
u_tap         768      281      112
u_tbuf        505      37       56
others        50       10       5
total         142,876  12,862   17,985
============= ======== ======== ===========

The kept hierarchy blocks optimization across units, so this count is 17%
above the flat one. The cache count includes the extrapolator (35,700
cells) and the 2,048 valid and age-saturated bits. The Stokes sums (64
products of 8 by 8 bits a cycle) and the loop's 32 products of 18 by 8 bits
each take about 28,000 mapped cells.

``S`` = 1 is the smallest setting and already lies above the estimate, and
``S`` = 2 adds about 18,000 cells to the loop, so ``S`` stays 1. The planned
size is therefore corrected to about 123,000 synthesized cells (the flat
count), within the limit of 1.5 times the specification's ceiling of
100,000 that synthesis may hold.

Since the root-gated units keep their load enables as multiplexers (see
Clocks), the flat synthesis of the same RTL gives 127,105 cells (run 09).
The timing rework of the grant path brings it to 123,580 cells (run 12),
and the grouped valid bits to 121,099 cells (run 14). The extrapolator's
carry-select shift stage and the cache's side-by-side row lookups bring it to
127,568 cells (run 16). Register arrays mapped to flops ahead of the memory
passes, so that each flop keeps its register's name, add 1,125 cells, for
128,693 cells and 25,536.9 um2 (run 22), which is the planned size.

Floorplan
=========

The outline is a rectangle 1.6 times as wide as tall, in which cells, taps
and macros fill 54% of the core. It is frozen with the RTL (tag
``rtl-freeze``), from the area of the first design carried through global
route and its repair (run 19). There the standard cells take 17,844.7 um2,
the taps 225.7 um2 and the 16 macros 9,831.4 um2, 27,901.8 um2 in all.
At 54% that asks for a core of 51,670 um2, and at 1.6:1 and a row height of
0.27 um it rounds to 666 rows.

======================= ============ ============ ============
outline                 width (um)   height (um)  area (um2)
======================= ============ ============ ============
core (666 rows)         287.712      179.820      51,736.4
die                     294.624      184.140      54,252.1
margin, each side       3.456        2.160
======================= ============ ============ ============

The y margin of 2.160 um is eight rows and a whole number of M4 tracks, and
the x margin keeps the die at 1.6:1.

Stacked macros stand 1.152 um (24 M4 tracks) apart, so a cache column is
128.304 um tall and a buffer column 85.152 um. Each macro's lowest output
pin lies 0.048 um above its bottom edge, within M4 spacing of a macro
abutting below, and run 23's route kept one violation at each such pin.
The row halo of 0.54 um leaves no row in the gap, and ``make
check_floorplan`` fails a gap under 14 um that holds a row. The design of run 19 fills the frozen
core to 53.93%. A placed design, before the tree and the repairs, lies
below that (51.97% expected from the synthesized netlist), and
``make check_floorplan`` holds it between 50% and 55%.

=========================== ===============================================
area                        contents
=========================== ===============================================
west                        tap registers along the edge, the four buffer
                            macros as a mirrored pair of columns facing a
                            15 um channel, the Stokes products around them
centre                      the loop and the reference generator
east                        the 12 cache macros, each bank's U, D and TQ
                            stacked in a column, the four columns as two
                            mirrored pairs facing 15 um channels; the
                            extrapolator and the coefficient registers
                            between the cache and the east edge
north                       grant capture and FIFO beside the cache
south                       clock, reset and scan pins; ``clk_dsp`` at
                            the centre of the edge
=========================== ===============================================

Units
=====

.. include:: units/lms.rst
.. include:: units/extrap.rst
.. include:: units/cache.rst
.. include:: units/stokes.rst
.. include:: units/wb.rst
.. include:: units/control.rst
