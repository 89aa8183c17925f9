=================
Integration notes
=================

``pst`` is one hard macro for each of the eight receive ports. You place it
with its west edge against the front end's tap, its east edge toward the
full-rate equalizer, the slot-grant link on the north and the test and clock
pins on the south. The macro is built and timed flat. The hand-off views are
the GDS, LEF, Liberty (slow and fast), netlist, SPEF and the two mode SDCs,
all made by ``make`` from this repository.

Hand-off views
==============

``make handoff`` writes the views of the final database to
``build/handoff``.

=========================== =====================================================
file                        contents
=========================== =====================================================
``pst.gds``                 layout; the SRAM macros are black boxes
``pst.lef``                 abstract with pins and obstructions
``pst.v``                   netlist without fill, tap and decap cells
``pst.spef``                extraction of the routed database
``pst_func.sdc``,           mode constraints, with the port budgets resolved
``pst_shift.sdc``           against the built clock tree
``pst_MODE_slow.lib``,      timing models of each mode at SS and FF
``pst_MODE_fast.lib``
=========================== =====================================================

Each model is written in a session with one corner loaded, because with
both loaded the fast model took the slow clock-to-output. The models leave
out the clock ports' driving cell, since your own clock driver is timed
at the top.

Pins and budgets
================

===================== ======= ========= ===================================================
pins                  edge    clock     budget outside the macro
===================== ======= ========= ===================================================
``tap_*``             west    clk_dsp   input 355 ps, because the front end is adjacent
``coef_*``            east    clk_dsp   output 445 ps, because the equalizer fans the
                                        coefficients across 64 lanes
``slot_*``            north   clk_slot  input 1.3 ns
``clk_slot``          north   --        the timing link's clock
``clk_dsp``           south   --        centre of the edge, from the receiver PLL
``clk_scan``,         south   clk_scan  5 ns each way in shift
``scan_*``,
``test_mode``,
``rst_n``
===================== ======= ========= ===================================================

Budgets count from the mean clock arrival at the port registers. Every
data pin is registered at its edge with no logic in front of the register.
Drive the clock pins from a BUFx4 and the other pins from a BUFx2 or
stronger; each output drives up to 10 fF.

Clocks and modes
================

``clk_dsp`` (888.889 ps) and ``clk_slot`` (3.2 ns) are asynchronous to each
other. ``clk_scan`` (10 ns) is used in scan shift only. In functional mode
hold ``test_mode`` and ``scan_en`` at 0. For shift set both to 1 and clock
``clk_scan``. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``;
``scan_out`` is 0 whenever ``scan_en`` is 0.

``rst_n`` may be asserted at any time. Keep it low for at least 32 ns with
both functional clocks running.

Power and layers
================

The macro routes signals on M1 to M7. M8 and M9 belong to the chip's grid.
The macro's supply pins are its M7 straps. The chip's M8 straps are
assumed to cross them every 21.6 um, one VDD and one VSS strap each
period. The static-drop analysis feeds the grid at those crossings. The
drop limit of 3% a rail applies to the macro alone; the chip's own drop
comes on top of it.
