=================
Integration notes
=================

``pst`` is one hard macro for each of the eight receive ports. You place it
with its west edge against the front end's tap, its east edge toward the
full-rate equalizer, the slot-grant link on the north and the test and clock
pins on the south. The macro is built and timed flat. Every figure below
comes from run 39 and names the command that made it.
The kit's SRAM Liberty is a single typical view, so the SRAMs' pin loads and
timing are typical at every corner. Figures in which an SRAM's own timing or
power enters are marked as estimates.

Hand-off views
==============

``make handoff`` writes the views of the final database
(``6_final.odb`` of run 39) to ``build/handoff``. Each view is written by its
own OpenROAD process, with 4 threads.

=========================== ============================================================
file                        contents
=========================== ============================================================
``pst.gds``                 layout; the 16 SRAM cells are placed but empty, because the
                            kit ships no SRAM layout, so you merge the SRAM views yourself
``pst.lef``                 abstract: pins, supply pins on M7, obstructions on M1 to M7
``pst.v``                   netlist without fill, tap and decap cells
``pst_slow.spef``,          extraction of the routed database for SS and for FF
``pst_fast.spef``
``pst_func.sdc``,           mode constraints of the flat block, with the port budgets
``pst_shift.sdc``           resolved against this clock tree
``pst_MODE_slow.lib``,      timing models of each mode at SS and FF
``pst_MODE_fast.lib``
=========================== ============================================================

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which
covers the whole die on every occupied layer, pins included. On run 39 it
covered all 520 pin shapes (385 on M4, 82 on M5, 53 supply straps on M7), so
no route at the top could reach a pin. ``flow/handoff_lef.py`` cuts each pin
and the layer's minimum spacing around it out of the obstruction on the
pin's layer. The clock ports are marked ``USE CLOCK``. The abstract holds
no antenna figures on its pins; run 39's sign-off had no antenna check for
this kit (not applicable in the whole ``signoff run``).

Each SPEF comes from ``extract_parasitics`` in a process of its own, with the
corner's process corner defined. ASAP7 ships one set of extraction rules, so
both corners take model 0 of it. On run 39 the two files differ only in
their ``*DATE`` line, and both equal the flow's ``6_final.spef`` but for that
line (``diff``). If your kit gives RC corners, the corner's index goes into
``define_process_corner`` in ``flow/handoff_spef.tcl``.

The SDC files name internal register pins as the reference of the port
budgets, so they apply to the flat netlist with its SPEF, not to the model.

Each model is written in a process with one corner loaded, because with
both loaded the fast model took the slow clock-to-output. The clock ports'
driving cell is left out, since your own clock driver is timed at the top.
The shift model is written with ``scan_en`` left free, because OpenSTA passes
no clock edge through a clock gate whose ``SE`` is held at 1. With
``scan_en`` at 1 by case analysis, every chain through a gated register was
untimed, and the first shift models held no ``scan_in`` arc and 2 of the 16
``scan_out`` arcs. The checks on the scan flops' ``D`` and ``SE`` pins and on
the clock gates' ``SE`` pins are disabled instead, which is what holding
``scan_en`` at 1 does.

Reading the views back
----------------------

``make handoff-check`` reads every view with the tool that consumes it and
fails when a check fails or cannot run. Each check was also run once on a
spoiled copy of its view and failed (``runs/27-handoff-views.rst``).

=================== ============ ======================================================================
target              reader       what it asserts
=================== ============ ======================================================================
handoff-check-gds   KLayout      one top cell ``pst``, bounding box 0 0 294.624 184.140 um (the
                                 die), 12 ``fakeram_256x64`` and 4 ``fakeram7_256x32`` placed
handoff-check-lef   OpenROAD     (``read_lef``) size equal to the die; every pin on its planned edge
                                 and layer, with the plan's count and use; ``clk_dsp`` within 0.1 um
                                 of the centre of the south edge; supply pins on M7 only;
                                 obstructions on each of M1 to M7, none overlapping, none on a pin,
                                 and free area no larger than the pin openings; nothing on M8 or M9
handoff-check-      OpenSTA      326 inputs and 141 outputs; every instance has a Liberty cell;
netlist                          16 SRAM macros and over 100,000 instances
handoff-check-      OpenSTA      the SPEF reads against the netlist without a message, and no driver
spef-CORNER                      is left without parasitics (the allowed set is empty)
handoff-check-      OpenSTA      the SDC reads against the netlist without a message; the mode's
sdc-MODE                         clocks; ``check_setup`` clean on clocks, loops and generated clocks;
                                 as many unconstrained endpoints as the source SDC leaves (16 in
                                 func, 19,865 in shift)
handoff-check-      OpenSTA      (``read_liberty``) each port of the plan has its arcs: ``tap_*``
lib-MODE-CORNER                  (260) setup and hold with ``clk_dsp``, ``slot_*`` (44) with
                                 ``clk_slot`` and ``coef_*`` (125) clock-to-output from ``clk_dsp``
                                 in func; ``scan_in*`` and ``scan_out*`` (16 each) with ``clk_scan``
                                 in shift
=================== ============ ======================================================================

Pins and layers
===============

The pins below are read from ``pst.lef`` of run 39.
``make handoff-check-lef`` checked each pin's edge, layer, count and use;
the positions and sizes are read from the file itself. Signal pins are
0.024 um wide and 0.084 um deep, on M4 at the west and east edges and on M5
at the north and south edges (``IO_PLACER_H`` and ``IO_PLACER_V``).
``clk_dsp`` is 0.384 um deep.

===================== ======= ====== ===== ============================== =============================
pins                  edge    layer  count position (um)                  clock
===================== ======= ====== ===== ============================== =============================
``tap_*``             west    M4     260   y 69.504 to 152.568            ``clk_dsp``
``coef_*``            east    M4     125   y 62.208 to 90.552             ``clk_dsp``
``slot_*``            north   M5     44    x 209.856 to 236.376           ``clk_slot``
``clk_slot``          north   M5     1     x 237.888                      --
``clk_dsp``           south   M5     1     x 147.312, 0.012 um from the   --
                                           centre of the edge
``clk_scan``          south   M5     1     x 238.176                      --
``rst_n``             south   M5     1     x 236.064                      asynchronous
``test_mode``         south   M5     1     x 237.888                      static
``scan_en``           south   M5     1     x 4.320                        ``clk_scan``
``scan_in[15:0]``     south   M5     16    x 0.768 to 2.232               ``clk_scan``
``scan_out[15:0]``    south   M5     16    x 6.336 to 14.136              ``clk_scan``
``VDD``               --      M7     26    straps at x 11.284 + 10.8 k    --
``VSS``               --      M7     27    straps at x 5.884 + 10.8 k     --
===================== ======= ====== ===== ============================== =============================

Each supply strap is 0.544 um wide and runs from y 2.151 to 181.989 um.
The macro routes signals on M2 to M7 and obstructs M1 to M7 over the whole
die, except at the pin openings. M8 and M9 belong to the chip's grid and
carry nothing of the macro.

Clocks and their insertion delay
================================

``clk_dsp`` (888.889 ps) and ``clk_slot`` (3.2 ns) are asynchronous to each
other. ``clk_scan`` (10 ns) is used in scan shift only. Each clock enters a
clock mux, then the macro's own tree.

Balance the chip's tree against the insertion delay below, counted from the
clock port to the sinks' clock pins, flat with the hand-off SPEF, without
derates and without a driving cell on the port (``make handoff-insertion``,
run 39). The SRAM clock pins are clocked early on purpose (see `Scheduled
offsets`_), and their figures are estimates, since their pin loads come from
the typical SRAM view.

============= =================================== ======================= =======================
clock (mode)  sinks                               SS min / mean / max     FF min / mean / max
                                                  (ps)                    (ps)
============= =================================== ======================= =======================
``clk_dsp``   12,008 registers                    279.1 / 303.9 / 337.9   184.5 / 204.0 / 221.5
(func)
``clk_dsp``   16 SRAM clock pins (estimate)       204.9 / 219.0 / 242.0   126.5 / 140.9 / 162.9
(func)
``clk_slot``  246 registers                       159.9 / 162.8 / 167.9   98.5 / 103.1 / 106.0
(func)
``clk_scan``  12,254 registers                    245.9 / 378.1 / 414.7   160.5 / 256.9 / 276.3
(shift)
``clk_scan``  16 SRAM clock pins (estimate)       281.8 / 295.8 / 318.9   181.3 / 195.7 / 217.7
(shift)
============= =================================== ======================= =======================

With the 5% late derate and the ``BUFx4`` driver of the SDC, the latest
``clk_dsp`` register reads 378.7 ps (``make measure-clock_tree``, run 39).
The specification's limit is 350 ps, so this figure is open (see the
README).

Port budgets
============

Each budget is the time taken outside ``pst``, counted from the mean clock
arrival at the registers, as the SDC sets it.

===================== ========= ========== ========== ====================================================
ports                 clock     max (ps)   min (ps)   reason
===================== ========= ========== ========== ====================================================
``tap_*`` in          clk_dsp   355        0          the front end is adjacent on the west edge
``coef_*`` out        clk_dsp   445        0          the equalizer fans the coefficients across 64 lanes
``slot_*`` in         clk_slot  1,300      0          the switch timing link on the north edge
every data port       clk_scan  5,000      0          half the test clock period outside
(shift)
===================== ========= ========== ========== ====================================================

Every data pin is registered at its edge with no logic in front of the
register, apart from the clock gate enable and the wake at the tap (*pst
interface*, Ports). Drive the clock pins from a ``BUFx4`` and the other pins from a
``BUFx2`` or stronger; each output drives up to 10 fF.

Timing model against the flat block
-----------------------------------

The table compares each model's port timing with the flat block's, timed
the same way (``make handoff-compare``, run 39). The model sits in a wrapper
of its own ports with the clocks propagated; the flat netlist is read with
its corner's SPEF. Each port group gets a delay of 0 at its clock port and
no uncertainty. The input figures are the time the data must arrive before
the clock edge at the port (setup, negative when it may come after it) and
stay after it (hold). The output figures are the latest and earliest
``clock to output`` after the edge at the port. Each is the worst over the
group. The last column times the flat block with the SDC's 5% derates,
which the model does not hold.

===== ====== ============= ======== =================== ===== ===== ============ ================
mode  corner ports         clock    figure              model flat  model - flat flat, 5% derates
===== ====== ============= ======== =================== ===== ===== ============ ================
func  SS     ``coef_*``    clk_dsp  clock to output max 589.5 566.5 +23.0        594.9
func  SS     ``coef_*``    clk_dsp  clock to output min 440.7 397.6 +43.1        377.7
func  SS     ``slot_*``    clk_slot hold                81.6  81.6  +0.0         94.3
func  SS     ``slot_*``    clk_slot setup               -24.9 -24.9 +0.0         -11.8
func  SS     ``tap_*``     clk_dsp  hold                183.9 183.9 +0.0         208.0
func  SS     ``tap_*``     clk_dsp  setup               34.1  34.1  +0.0         50.9
func  FF     ``coef_*``    clk_dsp  clock to output max 347.7 335.2 +12.5        351.9
func  FF     ``coef_*``    clk_dsp  clock to output min 277.0 253.6 +23.4        240.9
func  FF     ``slot_*``    clk_slot hold                62.6  62.6  +0.0         70.1
func  FF     ``slot_*``    clk_slot setup               -28.9 -28.9 +0.0         -21.4
func  FF     ``tap_*``     clk_dsp  hold                135.7 135.7 +0.0         148.9
func  FF     ``tap_*``     clk_dsp  setup               -13.6 -13.6 +0.0         -3.3
shift SS     ``scan_in*``  clk_scan hold                234.5 234.5 +0.0         261.6
shift SS     ``scan_in*``  clk_scan setup               -1.9  -1.9  +0.0         20.1
shift SS     ``scan_out*`` clk_scan clock to output max 795.3 772.8 +22.5        811.4
shift SS     ``scan_out*`` clk_scan clock to output min 624.1 573.8 +50.3        545.1
shift FF     ``scan_in*``  clk_scan hold                177.6 177.6 +0.0         194.9
shift FF     ``scan_in*``  clk_scan setup               -7.7  -7.7  +0.0         7.0
shift FF     ``scan_out*`` clk_scan clock to output max 506.5 494.5 +12.0        519.2
shift FF     ``scan_out*`` clk_scan clock to output min 385.5 358.5 +27.0        340.6
===== ====== ============= ======== =================== ===== ===== ============ ================

The inputs match the flat block to 0.1 ps. The outputs do not. The model's
latest clock-to-output is 12.0 to 23.0 ps late, which is safe for setup.
Its earliest clock-to-output is 23.4 to 50.3 ps late, which is not safe for
hold: a hold check at the top on a path from ``coef_*`` or ``scan_out*``
reads that much more slack on the model than on the flat block, and 63.0 ps
more (SS, ``coef_*``) than on the flat block with derates. You time hold
from the outputs flat with ``pst.v`` and its SPEF, or keep that margin. The
model holds its clock insertion as ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs, so you time it with propagated clocks; with
ideal clocks its figures lack the tree. The data inputs' figures include
the ``BUFx2`` driving cell that the SDC assumes.

Reset
=====

``rst_n`` asserts the reset of both clock domains at once, asynchronously,
and each domain leaves reset at its own clock's second edge after ``rst_n``
rises (``pst_reset_sync``: the second flop is preset by ``rst_n``, and the
first shifts a 1 into it after the release). In test mode the synchronisers
are bypassed.

Keep ``rst_n`` low for at least 32 ns with both functional clocks running,
as the specification states (*pst interface*, Resets). The RTL needs less
than that. The grant FIFO's synchronisers (``pst_sync``) are not reset, so
each side's view of the other side's Gray pointer holds its reset value only
two of its own clock edges after that pointer is reset. The ``clk_slot``
side resets its write pointer at its first edge after ``rst_n`` falls, up
to 3.2 ns later, and the ``clk_dsp`` side needs two more ``clk_dsp`` edges to
see it. The ``clk_dsp`` side's own two release edges give those two edges,
so ``rst_n`` must stay low past one ``clk_slot`` edge, which is one
``clk_slot`` period (3.2 ns) plus the reset's own delay and the pointer
flops' setup time. The root clock
gates are forced open by the reset at the first ``clk_dsp`` edge, so a gated
register sees the reset at the second. The 32 ns figure is the length that
the bench proves in the reset, crossing and entries runs (32.1 to 32.2 ns,
*Verification*, Resets), so no shorter reset is verified.

Scan
====

The tester shifts 16 chains through the south pins. Set ``test_mode`` and
``scan_en`` to 1 and clock ``clk_scan`` at 100 MHz. ``test_mode`` selects
``clk_scan`` at both clock muxes and bypasses the reset synchronisers.
``scan_en`` selects ``SI`` at every scan flop, opens every clock gate and
holds every SRAM chip enable low, so a shift writes no memory.

============ ============= =================== ========================================
chain        domain        length (flops)      pins
============ ============= =================== ========================================
0 to 14      clk_dsp       800 or 801 each     ``scan_in[0]`` to ``[14]``,
                                               ``scan_out[0]`` to ``[14]``
15           clk_slot      244                 ``scan_in[15]``, ``scan_out[15]``
============ ============= =================== ========================================

The chains hold 12,250 scan flops (``make scan-shift``, run 39, which flushed
1,606 bits through all 16 chains without an error). Each ``SDFH`` inverts,
so a chain inverts its input when it holds an odd number of inverting
stages. Each chain ends in an ``AND2`` with ``scan_en`` and a ``BUFx2`` at
the pin, so ``scan_out`` is 0 whenever ``scan_en`` is 0. Sample ``scan_out``
within the budget above: on the flat block at SS it changes from 573.8 ps
to 772.8 ps after the ``clk_scan`` edge at the port, and ``scan_in`` must
be stable from 1.9 ps to 234.5 ps after that edge (table above,
without derates).

Only shift is a signed-off mode. A capture cycle (``scan_en`` at 0 with
``test_mode`` at 1) is not timed by any mode of this macro.

Power and IR drop
=================

The macro's supply pins are its M7 straps (table above). The chip's M8 is
assumed to cross them with one VDD and one VSS strap every 21.6 um, VDD
centred 5.4 um and VSS 16.2 um above the die's lower edge. The static-drop
analysis feeds each rail where an M8 strap of its net crosses an M7 strap
of the same net (``make measure-ir_sources``).

The specification allows 3% of static drop a rail in all, and the chip's
drop down to those crossings adds to the macro's own. Run 39's sign-off
measured 0.67% on VDD and 0.72% on VSS inside the macro (whole ``signoff
run``, 41.7 mW in the workload at TT, the SRAMs at the specification's 1.4
and 0.8 mW). These are estimates, as sign-off notes, because the SRAMs'
power is only what their Liberty and the specification state. The chip's grid may therefore drop at most 2.33% on VDD and
2.28% on VSS at the crossings. The macro's figure holds for M8 straps at
21.6 um or closer. With a wider pitch there are fewer feed points and the
macro's drop must be analysed again.

Idle and full-load standard-cell power, from gate-level runs of the bench's
``idle`` (packets, no grant) and ``workload`` (back-to-back bursts) runs on
the final netlist with the SPEF (``make measure-power``, run 39). The SRAM
macros are not counted.

========================= ========= ========= ========== =========== ==========
corner                    idle (mW) load (mW) idle share limit       status
========================= ========= ========= ========== =========== ==========
TT, 0.70 V, 25 C          3.050     22.313    13.67%     --          reported
SS, 0.63 V, 100 C         5.828     21.241    27.44%     15%         missed
========================= ========= ========= ========== =========== ==========

The specification's targets hold at SS, 0.63 V, 100 C, and there the idle
share misses its limit. Leakage is the cause: at 100 C it is 3.538 mW of
the 5.828 mW idle (0.444 mW at TT). The idle run's dynamic power at SS is
1.671 mW internal and 0.619 mW switching, against the workload's 11.647 mW
and 6.604 mW. By threshold voltage the SLVT cells, 6.37% of the cells
(``make measure-slvt_share``, run 39), leak 1.639 mW in idle and the LVT
cells 1.899 mW. By unit, the gated units leak while their trees are
stopped: ``u_stokes`` 0.724 mW, ``u_cache.u_extrap`` 0.636 mW, ``u_lms``
0.294 mW, ``u_lms.u_gradient`` 0.180 mW and ``u_lms.u_energy`` 0.058 mW. The
clock tree leaks 0.928 mW, since its buffers are SLVT after the tree's
threshold swap (two of them LVT after the ECO's clock slew repair). The always-on ``clk_dsp``
tree from ``u_dsp_mux`` draws 1.458 mW in idle. The idle run leaks more
than the workload (2.990 mW), because leakage depends on the cells' states.

Scheduled offsets
=================

The SRAM clock pins are clocked early. The cache macros' offset serves the
setup of their reads; the buffer macros' offset serves the hold at their
inputs (the tap's writes and the loop's read addresses), and their reads
do not need it. The table times both directions of each row, setup at SS
(``make measure-clock_offsets``) and hold at FF (``make
measure-clock_offsets_fast``), each corner in a run of its own, on run 39's
final database with its SPEF and the flow SDC with its derates: as built,
with each SRAM clock pin at its own measured latency as an ideal clock, and
with every SRAM clock pin at the mean register arrival. The slack figures
are estimates, because the SRAM read times and pin loads come from the
typical SRAM view with a 10% derate.

=============== ============ ============ ===================================== ========== =========== =============
sinks           offset at SS offset at FF paths and check                       slack with with, ideal slack without
                (ps)         (ps)                                               (ps)       (ps)        (ps)
=============== ============ ============ ===================================== ========== =========== =============
12 cache SRAMs  -104 to -84  -81 to -63   reads, setup at SS (served: the cache 45.7       32.0        -67.4
                                          reads into the age subtraction, G2 to
                                          G3, and the entry registers)
12 cache SRAMs                            writes and addresses, setup at SS     63.1       54.1        135.2
12 cache SRAMs                            reads, hold at FF                     130.8      122.9       191.4
12 cache SRAMs                            writes and addresses, hold at FF      44.5       35.4        -38.3
4 buffer SRAMs  -74 to -65   -50 to -43   reads, setup at SS                    375.1      355.2       287.3
4 buffer SRAMs                            writes and addresses, setup at SS     139.8      130.8       183.9
4 buffer SRAMs                            reads, hold at FF                     184.1      172.0       212.7
4 buffer SRAMs                            writes and addresses, hold at FF      25.7       13.7        -30.1
                                          (served: the tap's writes and the
                                          loop's read addresses)
=============== ============ ============ ===================================== ========== =========== =============

"With, ideal" sets each pin to its own measured latency as an ideal clock,
so it lacks the clock reconvergence credit that "slack with" has. An
offset's own gain on a path is the difference between the last two
columns. The cache offset gains 99.4 ps on the cache reads, which fail by
67.4 ps without it (worst path ``u_cache.g_bank[2].u_tq.u_macro/rd_out[8]``
to ``u_cache.u_extrap.g3_age[20]``), and also carries the hold at the cache
macros' inputs, which fails by 38.3 ps without it; it costs their writes
81.1 ps of setup, which they have. The buffer offset gains 43.8 ps on the
hold at the buffer macros' inputs, which fails by 30.1 ps without it
(worst path ``u_tap.beat[72]`` to ``u_tbuf.g_bank[1].u_sram.u_macro/wd_in[8]``),
and costs the tap's writes into all four banks 53.1 ps of setup, of which
139.8 ps remain (worst path ``u_tap.active`` to the write enable of bank 1).
The offsets are relative to the mean register arrival, 343.0 ps at SS and
223.9 ps at FF (late arrivals, with the SDC's derates), and lie within the
specification's +/-150 ps at both corners. Against the planned -100 ps and
-60 ps the cache macros came out between 3.9 ps earlier and 15.6 ps later,
and the buffer macros 5.0 to 13.5 ps earlier, at SS.
