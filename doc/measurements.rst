============
Measurements
============

Sign-off judges timing, layout, power and drop, but several targets of the
Hochtor-PST hand-off sheet (Targets) are figures that it does not make. The
scripts in ``scripts/measure/`` measure them on a database of the flow. Each
prints the database that it read, its figure on a ``FIGURE`` line, and
``PASS`` or ``FAIL``. It exits with status 1 when the limit is missed or when
it cannot measure, for example when a file, a report section or an arrival is
missing.

Running
=======

``make measure`` runs every database figure on the final database of the
flow. You can point a single measurement at any stage with ``MEASURE_ODB``,
and give extracted parasitics with ``MEASURE_SPEF`` (by default, the
``.spef`` beside the database if there is one, else parasitics are estimated
from placement)::

    make measure-clock_tree MEASURE_ODB=build/flow/results/asap7/pst/base/4_1_cts.odb

Each report goes to ``build/measure/NAME.txt``. The scripts run OpenROAD with
4 threads and read the flow's settings from its ``vars.sh``. ``make -k
measure`` runs all of them even when one fails.

===================== ============================ ============================================ ====================
make target           figure                       limit (hand-off sheet, Targets)              database
===================== ============================ ============================================ ====================
measure-utilization   ``utilization_pct``          54% +/- 1 (the floorplan check's tolerance)  any placed one
measure-clock_tree    ``clock_insertion_delay_ps`` 350 ps, scheduled offsets excluded           after the clock tree
\                     ``clock_skew_ps``            80 ps among flops without a scheduled offset after the clock tree
measure-clock_offsets offset table                 each offset within +/-150 ps                 after the clock tree
measure-hold_buffers  ``hold_buffer_area_pct``     10% of standard-cell area                    after hold repair
measure-slvt_share    ``slvt_cells_pct``           28% of cells                                 any
measure-ir_sources    feed points                  none (an input of the IR analysis)           with the power grid
measure-power         ``idle_power_pct_slow``      idle at most 15% of full load, at SS         placed or later
macro_power           power views of the SRAMs     timing groups equal to the kit's             none
measure-modes         worst slack of each mode     none (sign-off's slack check judges timing)  any placed one
measure-crossing_hold ``crossing_hold_buffers``    none (what the grant FIFO cut saves)         after hold repair
===================== ============================ ============================================ ====================

Utilization
===========

``utilization.tcl`` sums the areas of the standard cells, taps and macros and
divides them by the core area. Fill and decap cells (LEF class ``CORE
SPACER``, or names ``FILLER*`` and ``DECAP*``) are left out, so the figure
holds on the final database. The placement check in
``scripts/check_floorplan.tcl`` makes the same sum on the placed database,
before fill exists.

Clock insertion and skew
========================

``clock_tree.tcl`` reads the database with the slow-corner Liberty, sources
``constraints/pst_flow.sdc`` with ``::clock_tree_built`` set to 1, and reads
the SPEF or estimates parasitics from placement. The clocks are then
propagated and the 5% late derate applies. For every edge-triggered flop on
``clk_dsp`` it takes the latest rising ``clk_dsp`` arrival at the clock pin,
counted from the clock edge at the ``clk_dsp`` port, so it includes the delay
of the driving cell that the SDC sets on that port. Clock gates are not sinks, and the SRAM
clock pins are scheduled sinks. Flops matched by a row of the clock schedule
are left out. The insertion delay is the largest latency and the skew is the
largest minus the smallest. The script lists the ten earliest and the ten
latest flops.

``clock_tree.tcl`` also prints the stage table of the latest register's
clock path (``report_checks -format full_clock_expanded`` to its D pin, with
fanout, load, slew and net of each stage), so that a change to the tree
shows at which stage it gains or loses.

``crossing_hold.tcl`` counts the cells named ``hold*`` that lie both in the
fan-in of the grant FIFO's ``clk_dsp`` capture registers (event registers,
write synchroniser first stage) and in the fan-out of its ``clk_slot``
launch registers (FIFO words, write pointer), and the same for the read
pointer into the ``clk_slot`` synchroniser. It prints their number and
area. It stops with an error when no register matches. On run 27's final
database it counted 1,038 buffers (75.67 um2), all on the write side.

Clock schedule
==============

``constraints/clock_schedule.csv`` holds the scheduled offsets, one row for
each group of sinks:

=========== ==================================================================
column      meaning
=========== ==================================================================
pins        clock pins, as a pattern over full pin names (``*u_macro/clk``)
offset_ps   the planned offset from the mean flop latency, or ``-``
direction   ``from`` when the served path is launched at the pins, ``to``
            when it ends at the inputs of their cells
check       the check that the offset serves, ``setup`` (slow corner) or
            ``hold`` (fast corner)
path        the path that the offset serves, in words
=========== ==================================================================

``clock_offsets.tcl`` measures each pin's latency minus the mean latency of
the flops without an offset, and fails when one lies outside +/-150 ps. It
then gives, for each row, the worst slack of the ``clk_dsp`` paths launched
at the pins and of those ending at the inputs of their cells, three times
each: setup at the slow corner (``make measure-clock_offsets``) and hold at
the fast corner (``make measure-clock_offsets_fast``, ``MEASURE_CORNER=fast``),
each corner in a run of its own. The row's served path is marked, and the
other line gives what the offset costs:

================= ==============================================================
column            the row's pins
================= ==============================================================
slack with        as built, with propagated clocks
with, ideal       each set by ``set_clock_latency`` to its own measured latency
slack without     all set by ``set_clock_latency`` to the mean flop latency
================= ==============================================================

Late and early latencies are set apart. A pin with a set latency is an ideal
clock pin, so its paths lose their clock reconvergence credit. The offset's
own effect is therefore the difference between the last two columns, and the
difference between the first two is the credit lost. The script prints the
table of the specification's clock schedule with these columns. Every row's
arrivals are read before any latency is set, and the timing search is
brought up to date before each read. A row that matches no pin fails, and so
does a pin without a propagated rising ``clk_dsp`` arrival.

Hold buffers
============

``hold_buffers.tcl`` sums the area of the cells that hold repair inserted.
OpenROAD names each of them ``hold`` followed by a number. The sum is divided
by the area of all standard cells, fill, decap and taps left out. A database
with no such cell fails, because hold repair has then not run or named its
buffers otherwise.

SLVT share
==========

``slvt_share.tcl`` counts the standard cells whose master ends in ``_SL``
(ASAP7 SLVT) against all standard cells. Fill, decap and tap cells are left
out of both counts, and macros are not standard cells. The limit binds the
count, and the area share is printed beside it.

Power views of the SRAMs
========================

The kit's ``fakeram_256x64`` and ``fakeram7_256x32`` Liberty files carry
their own clock energy and leakage, and sign-off adds the hand-off sheet's
1.4 mW and 0.8 mW to each instance on top (``macro_mw`` in the limits). For
the IR analysis to count the sheet's figures once, ``make macro_power`` runs
``flow/macro_power.py``, which writes copies of the two files under
``build/macro_power/`` with every ``internal_power`` and ``leakage_power``
group and the ``cell_leakage_power`` attribute removed. It compares every
``timing`` group of each copy with the kit's, byte for byte, and fails on any
difference. The kit's files are never copied into the repository.

Sign-off reads a macro's Liberty from its ``[[macro]]`` entry, by role or
corner name. To point it at the copies, you add to each entry in
``signoff/pst.toml``::

    [[macro]]
    name = "fakeram_256x64"
    lib = { typical = "build/macro_power/fakeram_256x64.lib" }
    model = ["tb/models/fakeram_256x64.sv"]

and run ``make macro_power`` before sign-off. The kit ships a typical view
only, and power is taken at the typical corner. In the sign-off run on run
26, the power report gives the 16 macros 0.076 mW, all of it switching on
their pins, and the IR analysis totals 41.9 mW on VDD, which is the 21.9 mW
of the power report and the 20.0 mW of ``macro_mw`` (12 x 1.4 + 4 x 0.8).

IR feed points
==============

The IR analysis feeds each supply net at ``[power] sources``. The block's M7
straps are its supply pins, and the chip's M8 straps cross them. The
hand-off notes give no M8 positions, so the chip's M8 is taken as one VDD and
one VSS strap every 21.6 um, VDD centred 5.4 um above the die's lower edge and
VSS 16.2 um above it, each 10.8 um from the other. A feed point lies on each
M7 strap where an M8 strap of the same net crosses it.

``ir_sources.tcl`` reads the M7 straps from the database, fails when a net
has none or when a strap meets no M8 strap, and writes
``build/measure/ir_sources.toml``. The file holds a ``[power]`` table with
``sources.VDD`` and ``sources.VSS``, and sign-off reads it when
``signoff/pst.toml`` includes it beside the limits::

    include = ["signoff/pst.limits.toml", "signoff/pst_ir_sources.toml"]

where ``signoff/pst_ir_sources.toml`` is the generated file, committed with
the line that names its generator.

Idle and full-load power
========================

``make measure-power`` runs ``scripts/measure/power.py``. It writes the
database's netlist without fill, decap and taps, writes cell models from the
kit's typical Liberty (the clock gates as latch models), and builds the bench
``tb/pst_tb.sv`` on the netlist with Verilator, inside
``scripts/measure/power_top.sv``. The SRAMs are simulated by
``scripts/measure/power_sram.sv``, which holds the read data while the chip
enable is low, as a macro does (the bench's own models drive random data
then). The bench runs ``idle`` (packets, no grant) and ``workload``
(back-to-back bursts) must each pass on the netlist first.

Only the nets between cells are traced, since the cell and SRAM models
carry ``tracing_off``. With every pin traced, Verilator 5.046 stopped with an
internal error (V3Localize) on a netlist of 132 clock gates and used over
5 GB before it. Only the netlist's scope is traced, and the bench's signals
are read as public. On run 22's final netlist, nine traced gated clocks that
follow the bench's ``clk_dsp`` loop made Verilator 5.046 place an activity
flag outside any function and stop in the same pass; with the bench
untraced and public, its clock loops set no such flag. ``MEASURE_JOBS``
(default 4) sets the build's jobs and OpenROAD's threads.

The script gives each net's activity to every pin on the
net, because OpenROAD reads activity by pin, and fails when a pin's net was
not traced or when two net names become equal once their escapes are
removed.

Verilator's SAIF counts from time zero, whenever it is opened. Each run is
therefore dumped twice, stopped at the first and at the last cycle of the
bench's power window (the cycles that the bench reports as ``idle_start_ns``
to ``idle_end_ns`` and ``load_start_ns`` to ``load_end_ns``), and the
difference of the two dumps is the window's activity of every pin.

``power.tcl`` then reads the database at one corner with
``constraints/pst_func.sdc``, annotates each run's activity with
``read_saif``, and fails when fewer than 95% of the pins are annotated. It
sums ``instance_power`` over every instance but the macros. The simulation
has no delays, so glitches are not counted. The figure is the idle power as
a share of the full-load power. ``power.py`` runs it twice on the same
activity, in a process for each corner: at TT (0.70 V, 25 C), reported as
``idle_power_pct_typical``, and at SS (0.63 V, 100 C), where the
hand-off sheet states its targets, judged against the limit as
``idle_power_pct_slow``. The macros' Liberty is the kit's typical view at
both corners, and they are not counted. For each corner it also prints the
power of each unit (each unnamed cell counted with the named instance that
it feeds), of each kind of cell and of each threshold voltage, each with
the idle run's leakage beside it, and of each clock tree by the cell that
feeds it. The script exits with status 1 when the SS share misses the
limit or when either corner cannot be measured.

On run 27's final database with its SPEF and 4 jobs, the idle share is
13.73% at TT (3.085 of 22.476 mW) and 27.86% at SS (5.979 of 21.459 mW),
which misses the limit. At SS the idle run leaks 3.678 mW, against 0.466
mW at TT (*Integration notes*, Power and IR drop). On run 18's clock-tree database
the build took 474 s, the runs 70 s and the power analysis 212 s. On run
22's first-iteration route with 3 jobs the build took 732 s and the power
analysis 283 s, and the largest process used 2.7 GB.

Timing of each mode
===================

``make measure-modes`` runs ``mode_timing.tcl`` once for each mode, each in
a process of its own, and writes ``build/measure/mode_timing-func.txt`` and
``mode_timing-shift.txt``. Each reads the slow corner and that mode's own
SDC (``constraints/pst_func.sdc`` or ``pst_shift.sdc``), and prints the
worst setup and hold slack and their totals, with the five worst endpoints
of each path group. It is a figure for a database that sign-off does not
time, such as a placed one; it has no limit and no ``PASS`` line, and
sign-off's slack check is the timing verdict. ``MEASURE_PROPAGATED = 0``
keeps the clocks ideal, for a database before the clock tree (the default,
1, propagates them). Unlike the flow SDC, the mode SDCs do not model the
scheduled SRAM clock before the tree. It exits with status 1 when OpenROAD
fails, for example on a missing database.
