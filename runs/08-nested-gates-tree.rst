===========================
08 Clock tree, nested gates
===========================

The first clock tree was built on run 07's placement (commit 2ddcef3), with
the SRAM clock pins taken off before the tree, the clk_dsp mux moved to the
south-centre port, and clock wires estimated on M5. The tree builder ran with
its default clustering, BUFx4 to BUFx12f and level balancing. The run was
stopped at timing repair, because the tree alone missed the insertion budget
by more than half.

The latency report after the SLVT swap of the clock buffers, at the slow
corner with the 5% late derate:

.. code-block:: text

   Clock clk_dsp
   rise -> rise
       min     max
    232.53         network latency u_cache.g_bank[1].u_d.u_macro/clk
            609.47 network latency u_cache.context_d[15]$_DFFE_PP_/CLK
   ---------------
    232.53  609.47 latency
            376.95 skew

A walk of the tree from the mux output counted 14 to 25 cells between the
mux and a register. Synthesis had put 86 leaf clock gates on registers with
a load enable, and 3,000 of their registers sat behind a root gate as well,
so the deepest path ran through three buffers, the root gate, five buffers,
a leaf gate and three more buffers. The tree builder then balanced every
other branch to that depth with chains of delay buffers, up to 16 in one
chain in front of the always-on registers.

======================================= ==================
branch (first rows of the walk)         cells to register
======================================= ==================
root gate, then leaf gate               13 to 16
root gate only                          11 to 15
leaf gate only                          15 to 23
no gate (always-on, balanced)           23
======================================= ==================

A second trial without level balancing gave the same walk. A third, with
clusters of up to 30 registers within 60 um and BUFx24 at the root, took the
paths to 11 to 17 cells, and 400 to 592 ps in LVT.

Fix: synthesis keeps the load enables of the registers in the four
root-gated units as multiplexers and infers leaf gates only in the always-on
logic (``flow/synth.tcl``), and the tree builder clusters 30 registers within
60 um. Run 09 builds on that netlist.
