Control and ports
-----------------

The control units own every port of ``pst`` and the sequence of a burst.
``pst_tap`` registers the west port and frames bursts, ``pst_tbuf`` holds
the preamble, ``pst_grant`` carries grants from ``clk_slot`` into
``clk_dsp``, ``pst_pkt`` executes packets, ``pst_coef`` drives the east
port, and ``pst_ctrl`` with its slot queue (``pst_ctrl_slots``) runs the
burst timeline and the root clock gates. ``pst_clock_mux``,
``pst_clock_gate``, ``pst_reset_sync`` and ``pst_sync`` wrap the kit cells
for the clock muxes, the root gates and the synchronisers.

In this section a cycle is named by the ``clk_dsp`` edge that ends it. A
tap beat driven on the pins in cycle ``t`` is held in the port register
during cycle ``t + 1``, and that is the cycle in which the beat is
*registered*. ``R`` is the cycle in which a beat with ``tap_burst_start`` is
registered, and ``B`` the cycle in which the last preamble beat of a burst
is registered.

Tap framing
~~~~~~~~~~~

The port registers load ``tap_data``, ``tap_type`` and ``tap_burst_start``
only when ``tap_valid`` is 1, so synthesis gives them a leaf clock gate.
``tap_valid`` and the domain reset are registered every cycle, and a beat
captured while ``rst`` was 1 is dropped. No logic sits in front of a port
register, but ``tap_valid`` also enables the port registers' clock gate, and
the wake ``tap_valid & (tap_burst_start | tap_type == 1)`` goes from the pins
through gates to ``tbuf_enable`` and ``stokes_enable`` (*pst
interface*, Ports).

A registered beat is classified in its own cycle, and the results go
straight to the buffer, the Stokes sums, the packet handler and the
sequencer:

================== ===========================================================
output             meaning in the cycle of the beat
================== ===========================================================
``burst_start``    the beat carries ``tap_burst_start``
``preamble_beat``  a preamble beat, written at ``preamble_row`` and summed
``preamble_end``   the preamble ends with this beat
``packet_valid``   a packet beat, bits 127:0 go to the packet handler
================== ===========================================================

``PREAMBLE`` is sampled at the burst start. The first type-1 beats after the
start, up to ``PREAMBLE`` of them, are preamble beats, and the beat with the
start is one of them when it has type 1. The preamble ends with its
``PREAMBLE``-th beat or with the first type-0 beat after at least one
preamble beat. ``preamble_length`` then holds the number of preamble beats
until the next burst start.

The buffer and Stokes root gates must open a cycle before a preamble beat
is registered, so their wake ``tap_valid & (tap_burst_start | tap_type ==
1)`` is taken from the pins. It is two gates deep and feeds only the gate
enable registers in ``pst_ctrl``. This is the one path from the west pins
that does not start at a port register.

Training buffer
~~~~~~~~~~~~~~~

A preamble beat writes all four banks at row ``preamble_row``, bank ``j``
taking symbols ``2j`` and ``2j + 1``. A read of symbol ``s`` enables bank
``s[2:1]`` alone at row ``s[10:3]``, and for ``S`` = 2 it returns the whole
64-bit word. The macro pins are driven in the cycle of the request, and the
selected symbols are registered one cycle later, so ``read_data`` is valid
two cycles after ``read_enable``. A write takes the macros in its cycle and
a read requested in that cycle is dropped.

Grant crossing and network time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north port registers capture every ``clk_slot`` cycle at edge C0. At the
next edge C1 the network-time counter moves to ``slot_time + 1`` after a
grant, or counts by one, and one word is written into the four-entry FIFO
when the captured cycle holds a grant, a start or a quarter event:

======= ======================================================
bits    field
======= ======================================================
38      grant
37      start
36      quarter event (bits 31:30 of the counter change at C1)
35:34   new counter bits 31:30
33:24   ``slot_source``
23:0    ``slot_time[31:8]``
======= ======================================================

The write pointer is a Gray-coded register, synchronised by two ``clk_dsp``
flops, so it is visible at the second ``clk_dsp`` edge after C1 (E0). The
read side pops one word in the cycle after E0 and loads it into the G0
register at E1, which presents ``event_*`` for one cycle. With edges at
least 0.1 period apart, G0 is loaded at the third ``clk_dsp`` edge after C1.
The read side pops one word a cycle, faster than one word per ``clk_slot``
cycle, so the writer never finds the FIFO full. A write that does find it
full is dropped and counted in an overflow counter that only the testbench
reads.

``wake`` is the pop, 1 in the cycle in which the read side takes a word
after E0. The cache gate enable then loads at E1 and the gate passes E2,
the first edge at which the cache uses the grant. Only the last
synchroniser stage is read in ``clk_dsp``.

Each side resets its own pointer. A word written while the read side is
still in reset stays in the FIFO until the read side leaves reset, and the
pointers agree again within two cycles of each clock after a reset of at
least the length in `Resets`_.

Packet handler
~~~~~~~~~~~~~~

A packet beat registered in cycle ``P`` is accepted when the handler is
idle. Register operations and errors reply in ``P + 1`` and the handler is
idle again in ``P + 2``. Cache operations raise ``packet_request`` in
``P + 2`` and reply in the cycle of ``packet_done``. A packet is *replied
to* when its reply enters the reply queue, and a packet registered in that
cycle or earlier, while another is in progress, is dropped and counted in
``PKT_DROPS``. The handler starts
a packet only while the reply queue has room, so a reply is never lost.

A WRITE_REG changes its register at the end of ``P + 1``. The burst settings
are sampled at the end of ``R``, so a write reaches a burst when its packet
is registered at least two cycles before the burst's start beat. DRIFT is
used as it stands by the cache and the write-back unit. The cache reply of a
TQ read has bits 63:32 cleared by the handler.

East port arbitration
~~~~~~~~~~~~~~~~~~~~~

``pst_coef`` holds the east output registers, the G12 stage. One transfer is
loaded per cycle in this order:

======== ============================================= ======================
priority source                                        wait
======== ============================================= ======================
1        type 0, ``grant_result_*`` of the cache        never, so it leaves at E13
2        type 1, W0 from the sequencer                  held until sent
3        type 2, ``w_final`` of the loop                held until sent
4        replies, 8-deep queue                          in order
======== ============================================= ======================

A pending type 1 or type 2 keeps its source, and the matrix is read from its
holder, which does not change for at least 512 cycles. Types 1 and 2 are
never pending together, because a type 2 leaves within two cycles of loop
end and the next solve ends hundreds of cycles later. Type 0 arrives at most
once in three cycles, so nothing waits long.

A unitary pair is expanded into ``w11 = a``, ``w12 = -conj(b)``, ``w21 = b``
and ``w22 = conj(a)``. Each part is negated in Q1.14 where needed, shifted
right arithmetically by two and saturated to 14 bits. The loop's Q3.14
parts are shifted and saturated the same way.

Sequencer
~~~~~~~~~

``pst_ctrl_slots`` applies the slot rules of `Slots and bursts`_ to the G0
events, the start before the grant of the same word. A burst start binds
with the current slot as it stood before its cycle ``R``, so a start event
in ``R`` counts for later bursts only. The binding (bound or not, source,
slot time) is held from ``R + 1``.

``pst_ctrl`` samples the burst settings at the end of ``R`` and copies the
loop's settings, with ``preamble_length``, into a second register set one
cycle before the loop starts. The loop of a cut burst keeps its own settings
while it drains.

The steps of one burst follow each other at these cycles:

============================== ==============================================
event                          cycle
============================== ==============================================
settings sampled, Stokes clear ``R``
loop cut, Stokes abort         ``R``, when the loop or solve is running
context request raised         latest of ``R + 2``, ``F + 2`` and ``A + 2``
context captured               ``V``, the cycle of ``context_valid``
Stokes ``start``               latest of ``V + 2`` and ``E + 2``
W0 captured, type 1 requested  ``D``, the cycle of the Stokes ``done``
loop ``start``                 ``B + 511``, or ``D + 2`` when that is later
first buffer read              ``B + 512``
type 2, write-back start       ``F``, the cycle of the loop's ``done``
============================== ==============================================

``F`` and ``A`` refer to the previous burst: ``F`` is the loop's ``done``
when a loop was running at ``R``, and ``A`` is the cycle in which the cache
accepted the previous write-back when one was pending. ``E`` is the cycle of
``preamble_end``. ``pst_lms`` reads its first symbol in the cycle after
``start``, so the first read falls exactly ``L_START`` cycles after ``B``.
The later start only occurs when a type-0 beat ends the preamble long after
its last beat.

A cut acts in ``R``. A running loop receives ``cut`` and its ``done`` follows
after the drain. A solve in progress is aborted and its type 1 is dropped,
including a ``done`` in ``R`` itself. A loop start due in ``R`` is
cancelled. A context request that is already raised completes for the old
burst, its result is discarded, and the new burst's request follows. A burst
with ``done_refined`` sends type 2, and only a bound burst starts a
write-back. ``pst_wb`` reads the burst context registers, which change only
at the next context capture, after its write-back has been accepted.

Clock gating
~~~~~~~~~~~~

Each root gate has an enable register in ``pst_ctrl``. It is set to 1 while
``rst`` is 1, and otherwise it is loaded from these terms, so the gate
passes the edge that ends the following cycle:

=========== ==================================================================
gate        enable terms of the previous cycle
=========== ==================================================================
clk_tbuf    tap wake, buffer read in flight, every clk_loop term
clk_stokes  tap wake, Stokes ``busy``, burst start or preamble beat, solve
            due or running
clk_loop    loop armed (the cycle before ``start``), ``start``, loop running,
            ``pst_lms`` ``busy``
clk_cache   grant ``wake``, a G0 event, cache ``wake`` and ``busy``
=========== ==================================================================

A command into a gated unit is issued only in a cycle whose enable is
already 1. The gates take ``scan_en`` as their test enable.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

``pst_reset_sync`` is built from two ``DFFASRHQNx1`` cells per domain.
``rst_n`` presets the second flop at once, and after release the first flop
shifts ones in, so the domain reset ends at the second edge. In test mode
``rst`` follows ``rst_n`` directly. Every other register resets
synchronously or holds data only. The tap and slot port registers are not
reset, and a beat or grant they capture while their domain is in reset is
ignored. The east port is idle during reset.

Verification
~~~~~~~~~~~~

``tests/unit/control/run.sh`` builds each testbench with Verilator and
prints PASS or FAIL for each case:

============ ===================================================================
testbench    checks
============ ===================================================================
tb_grant     grants in every ``clk_slot`` cycle, starts, quarter events from
             counting and loading, six resets in mid-traffic and the overflow
             count, against a reference of the slot side. It runs once with
             edges 0.1 period apart, where G0 must load at the third edge
             after C1, and once at 1.125 GHz against 312.5 MHz
tb_slots     nine grants before any start, retired and reused slots, a start
             with a grant, and 20,000 random cycles against a reference queue
tb_ctrl      a bound burst, a cut loop, an unbound burst, a cut solve and a
             late preamble end, with unit models of the cache, solver, loop
             and write-back, and the gate rule for every command
tb_tap       preamble count, early end, a one-beat preamble, a full buffer and
             random beats with resets, against a reference framing
tb_pkt       reset values, writes with clamping, errors, cache reads and
             writes with random delays, drops, a full reply queue and reset
tb_coef      mixed traffic with conversion corners against a reference
             arbiter, and a reply queue held full by type 0
============ ===================================================================

The testbenches use models of the ASAP7 cells kept beside them. The
synchroniser is simulated without metastability.
