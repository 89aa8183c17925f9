===========================
Constraints and scan chains
===========================

``pst`` has three clocks, each created on its own port under its own name.
A clock mux in front of each functional domain passes ``clk_scan`` instead
of ``clk_dsp`` or ``clk_slot`` while ``test_mode`` is 1, so every register
sees either its functional clock or the test clock, never both. The SDC is
written in picoseconds and femtofarads, the units of the ASAP7 libraries.

Clocks
======

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps for
every clock.

============ ========== ============= ============ =================
clock        port       period (ps)   setup (ps)   hold (ps)
============ ========== ============= ============ =================
clk_dsp      clk_dsp    888.889       26.667       8
clk_slot     clk_slot   3,200         96           8
clk_scan     clk_scan   10,000        300          8
============ ========== ============= ============ =================

Gated branches of ``clk_dsp`` (the root gates of the buffer, the estimator,
the loop and the cache, and the leaf gates from synthesis) carry
``clk_dsp`` itself. No generated clock is created.

Before the clock tree is built, the flow file sets each row of the clock
schedule (``constraints/clock_schedule.csv``, the specification's Clock
schedule) as a clock latency on its SRAM clock pins: -100 ps on the 12
cache macros and -60 ps on the 4 buffer macros, so that placement and its
repair see the offsets that the tree then builds. The file reads the table
named by ``PST_CLOCK_SCHEDULE`` (``flow/config.mk``) and stops unless its
rows set all 16 pins. After the tree the clocks are propagated and the
latencies are the tree's.

Modes
=====

Sign-off times two modes, each from its own file. The flow times both at
once from a third file.

========== ============================= =========== ========= ======================
mode       clocks                        test_mode   scan_en   file
========== ============================= =========== ========= ======================
func       clk_dsp, clk_slot             0           0         constraints/pst_func.sdc
shift      clk_scan                      1           1         constraints/pst_shift.sdc
flow       all three                     free        free      constraints/pst_flow.sdc
========== ============================= =========== ========= ======================

In the flow file ``clk_scan`` is physically exclusive with the two
functional clocks, because they meet only at the clock muxes. ``test_mode``
and ``scan_en`` are left free there, so that placement and repair see the
shift paths and fix their hold. Paths from ``scan_en`` to ``scan_out`` are
cut in the flow file only, because ``scan_en`` gates ``scan_out`` to hold it
at 0 in functional mode and stays at 1 through a shift.

``rst_n`` is timed against ``clk_scan`` in the flow file with 0 ps of outside
delay, so that hold repair meets its removal check at the reset
synchronisers as shift mode has it. The flow file gives ``rst_n``,
``scan_en`` and ``scan_in*`` a minimum input delay of -20 ps, so that hold
and removal from the tester inputs are repaired 20 ps beyond the shift
constraints: release run 33's detailed route took up to 15 ps of hold from
these paths against global route, where repair had left them 8.8 ps. Launched by ``clk_scan``, it reaches no
functional capture there, since the clock groups cut those paths. Its
one-period bound stands in the flow file only until the tree is built. The
bound counts from the reference register's arrival, which after the tree
adds about 600 ps of latency at SS and would fail every path through the
test-mode reset bypass, so the tree hook removes it and func mode checks it
at sign-off.

Every file checks ``::clock_tree_built``. Before the clock tree is built the
clocks are ideal. The flow sources the file again after clock tree synthesis
with ``::clock_tree_built`` set to 1, and sign-off reads it that way. The
clocks are then propagated and each port delay is referenced to the register
whose clock arrives nearest the mean arrival of its clock
(``at_mean_arrival`` from the sign-off installation). You must keep the
order of the file, because that reference is taken after the clocks, case
analysis, drivers, loads and derates are set.

The flow sources its file again at each step that has new parasitics (the
tree, global route, the ECO and the final report), each time over the SDC
that the step loaded (``flow/port_timing.tcl``):

- the step sets ``::pst_keep_exceptions``, and the file then leaves the
  clock groups and exceptions as loaded, so that each is defined once;
- the SDC that a step writes leaves out the port delays' reference pins,
  which OpenSTA cannot replace safely, so they are set only by sourcing the
  file again;
- the step stops unless a path is timed at one port of each group.

The floorplan's SDC, which every later stage loads, is a copy of the flow
file (``flow/scan_swap.tcl``): the scan swap rebuilds every flop, and
OpenSTA then drops the old pins from the exceptions that name them. In run
31 the grant crossing's two cuts lost their pins that way and became one
false path from ``clk_scan``, which took every ``clk_scan`` path out of the
flow's timing from placement on; sign-off then found the shift-mode hold
and removal misses at the tester ports that the flow had never timed.
``make port-timing-check`` stops on run 31's written SDC and passes on the
present flow's.

Port budgets
============

Each budget is the time taken outside ``pst``, counted from the mean clock
arrival at the registers.

=============================== ========= ========= ========= =======================================================
ports                           clock     max (ps)  min (ps)  reason
=============================== ========= ========= ========= =======================================================
``tap_*`` in                    clk_dsp   355       0         the front end is adjacent on the west edge
``coef_*`` out                  clk_dsp   445       0         the equalizer fans the coefficients across 64 lanes
``slot_*`` in                   clk_slot  1,300     0         the switch timing link on the north edge
every data port (shift)         clk_scan  5,000     0         half the test clock period outside
``scan_en``, ``scan_in*``       clk_scan  5,000     -20       half the test clock period outside; the
(flow)                                                        minimum gives the repair 20 ps of hold margin
``scan_out*`` (flow)            clk_scan  5,000     0         half the test clock period outside
``rst_n`` (flow)                clk_scan  0         -20       the removal reference, with the repair's margin;
                                                              its bound is the exception below
=============================== ========= ========= ========= =======================================================

In shift mode every data port is driven or sampled by the tester on
``clk_scan``, ``rst_n`` included. Clock ports are driven by
``BUFx4_ASAP7_75t_L`` and every other input by ``BUFx2_ASAP7_75t_L``. Every
output carries 10 fF.

Derates
=======

Cells and nets are derated by 5% each way (0.95 early, 1.05 late). The SRAM
macros ``fakeram_256x64`` and ``fakeram7_256x32`` have a typical view only
and take 10% each way on their cell delays.

Exceptions
==========

There is no blanket false path and no clock group in either sign-off mode.
Each exception below has its reason in a comment right above it in the file.

============================================ ============ ==========================================================
exception                                    modes        reason
============================================ ============ ==========================================================
``set_max_delay -ignore_clock_latency``      func, flow   the Gray pointers and words of the grant FIFO are
888.89 between clk_slot and clk_dsp, both                 bounded by one ``clk_dsp`` period, because the
ways                                                      clocks are asynchronous
``set_false_path -hold`` between clk_slot    func, flow   the synchronisers take any arrival
and clk_dsp, both ways
``set_max_delay -ignore_clock_latency``      func         ``rst_n`` is asynchronous and released through a
888.89 and ``set_false_path -hold`` from                  synchroniser in each domain
``rst_n``
``set_max_delay -ignore_clock_latency``      flow, before as in func, until the reference register carries the
888.89 from ``rst_n``                        the tree     tree's latency; ``rst_n`` keeps its removal check
                                                          against ``clk_scan``, as in shift mode
``set_max_delay -ignore_clock_latency``      func         no clock drives ``scan_in`` in functional mode, and it
888.89 and ``set_false_path -hold`` from                  reaches only deselected scan inputs
``scan_in*``
``set_case_analysis`` on ``test_mode`` and   func, shift  selects the mode
``scan_en``
``set_clock_groups -physically_exclusive``   flow         ``clk_scan`` meets the functional clocks only at the
                                                          clock muxes
``set_false_path`` from ``scan_en`` to       flow         ``scan_en`` only holds ``scan_out`` at 0 in functional
``scan_out*``                                             mode
``set_false_path`` through the grant FIFO's  shift, flow  no register captures these paths in shift: ``scan_en``
write pointer and words to the ``clk_dsp``   (flow: from  = 1 makes each register at their end load SI, while
event registers and write synchroniser, and  clk_scan)    the kit's scan flops keep an unconditional setup and
through the read pointer to the read                      hold check on D; through the two clock muxes
synchroniser                                              ``clk_scan`` launches them on the shallow ``clk_slot``
                                                          tree and captures them on the deep ``clk_dsp`` tree
============================================ ============ ==========================================================

The grant FIFO exception is one clock to itself, so it has a proof:
``make check-scan-crossing`` (``scripts/check_scan_crossing.tcl``) loads a
database with the shift constraints and checks that each of the 46 D pins
at the end of the cut paths (4 event flags, 36 event word bits, 3 + 3
synchroniser first stages) belongs to a scan flop whose SE pin is at logic 1
under the mode's case analysis. It runs in ``make ci`` on the placed
database. On run 27's final database it passed, and it failed as it should
when an SRAM clock pin was added to the list (not a scan flop). Before the
cut, hold repair put up to 15 buffers on each of these paths; on run 27's
final database, for example, ``u_grant.write_gray[0]`` to
``u_grant.u_write_sync.stage1[0]`` ran through 15 hold buffers.

The longest ``set_max_delay`` is 888.89 ps, one ``clk_dsp`` period, which is
the limit for a crossing or an asynchronous input.

Scan insertion
==============

ASAP7 has no scan flop with an asynchronous reset, and the stock scan
replacement fails on this kit, so scan is inserted by two scripts on the
database.

``flow/scan_swap.tcl`` runs after the floorplan. It replaces every
``DFFHQNx1``, ``x2`` and ``x3`` by the ``SDFH`` of the same size and Vt,
under the same instance name and with the same nets on ``D``, ``CLK`` and
``QN``. ``SDFH`` has the function of ``DFFHQN`` while ``SE`` is 0 (``QN`` is
the inverse of the stored ``D``), so no inversion is added. ``SE`` of every
scan flop and of every clock gate is tied to ``scan_en``, and the tie cells
left without a load are removed. The reset synchroniser flops
(``DFFASRHQNx1``) are not scanned. The script prints the number of flops
swapped and the flops left out.

``flow/scan_stitch.tcl`` runs after global placement. It traces each scan
flop's clock pin back through gates, buffers and the clock muxes to
``clk_dsp`` or ``clk_slot``, and stops with an error for a flop that reaches
neither or both. It then orders the flops of each domain along horizontal
bands of the core, alternating in direction, and cuts the ``clk_dsp`` order
into 15 chains of equal length (within one flop). The ``clk_slot`` flops
form chain 15. A flop whose ``D`` comes, through buffers or inverters only,
from a flop of the other domain is a synchroniser's first stage, and is
moved off both ends of its chain.

============ ============= ========================== ===========================
chain        domain        input                      output
============ ============= ========================== ===========================
0 to 14      clk_dsp       ``scan_in[0]`` to ``[14]`` ``scan_out[0]`` to ``[14]``
15           clk_slot      ``scan_in[15]``            ``scan_out[15]``
============ ============= ========================== ===========================

``scan_in[i]`` drives the first flop's ``SI``, each ``QN`` drives the next
``SI``, and the last ``QN`` passes through an ``AND2`` with ``scan_en``
(``scan_out_gate_<i>``) and a ``BUFx2`` placed at the pin
(``scan_out_buffer_<i>``) to ``scan_out[i]``, so ``scan_out`` is 0 in
functional mode and every output port has a buffer. The script prints each chain's length and its end flops,
and fails if two ``clk_dsp`` chains differ by more than 5%. Each ``SDFH``
inverts, so a chain inverts its input when it has an odd number of flops
(inverters that repair adds count too).

While ``scan_en`` is 1 the SRAM wrappers hold every macro's chip enable
low, so a shift writes no memory.

Shift test
==========

``tests/scan/scan_shift.py`` takes a scan-stitched netlist of ``pst``::

    python3 tests/scan/scan_shift.py build/flow/results/asap7/pst/base/6_final.v

It traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through the
netlist, and fails on a chain that forks, stops, ends on another output or
meets a flop twice, and on any scan flop that lies in no chain. It then
flattens the netlist with the functions of the kit's Liberty cells (the
clock gates get a latch model) and simulates it in Icarus. With
``test_mode`` at 1 and ``rst_n`` at 1 it first checks that ``scan_out`` is 0
while ``scan_en`` is 0. It then shifts random bits into all 16 chains at
once for the longest chain length plus 64 cycles and checks that every bit
applied before clock edge t appears at ``scan_out[i]`` after edge t + L - 1,
where L is the chain's length, inverted as the chain inverts. It prints
``SCAN PASS`` only when every compared bit matches. A flop whose ``SE`` was
left at 0, or a clock gate that does not open in shift, fails the
simulation. Scratch files go to ``build/scan/``. A placed netlist of
12,443 scan flops took eleven minutes, most of it in compiling and running
Icarus.
