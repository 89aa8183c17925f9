===================================================
17 SRAM clock latency left in after the tree
===================================================

This run built the clock tree on run 14's placement (the RTL of commit
dea3381) with the flow of commit 5c10cba, 8 threads, as the first step of a
full pass.

Timing repair after the tree stalled. Setup stayed at -95 ps on the cache
SRAM address pins and hold at -354.7 ps on the packet read data, and after
57 minutes repair had inserted 661 setup buffers and 2,381 hold buffers
and gave up with hold at -332.6 ps. The path report showed the cause:

.. code-block:: text

   Startpoint: u_cache.g_bank[1].u_tq.u_macro (clocked by clk_scan)
   Endpoint: u_cache.packet_read_data[4]$_SDFF_PN0_
                         -80.0  -80.0   clock network delay (ideal)
                   0.0  -80.0 ^ u_cache.g_bank[1].u_tq.u_macro/clk (fakeram7_256x32)
   ...
                 17.0    2.0  352.5 ^ u_cache.packet_read_data[4]$_SDFF_PN0_/CLK
                           -214.2   slack (VIOLATED)

The flow SDC models the scheduled early SRAM clock before the tree with
``set_clock_latency -80`` on the 16 macro clock pins. The placed database
keeps that setting, and sourcing the SDC again after the tree does not
remove it, so the macros stayed ideal clocks 80 ps before the clock edge
while their registers had 350 ps of real tree. Every SRAM input path lost
about 430 ps and every SRAM output path gained it for hold. Runs 09 to 12
did not show it, because the SDC's pin pattern matched nothing then.

The clock repair script now removes the latency from the SRAM clock pins
before it times the tree (commit 621b6dc). The same placement then gave:

================================ ================= =================
after the tree, placement        with the latency  latency removed
parasitics, slow corner
================================ ================= =================
setup WNS before repair          -355.9 ps         -123.4 ps
hold WNS before repair           -355.7 ps         -140.1 ps
setup WNS after repair           -96.9 ps          -56.0 ps
hold WNS after repair            -332.6 ps         +9.5 ps
hold buffers                     2,381 (stopped)   8,157
repair time                      57 min            35 min
================================ ================= =================

With the latency removed, the worst setup paths are the extrapolator's G5
and G7 stages of this RTL (run 14), which runs 15 and 16 restructured. The
full pass was continued on run 16's placement instead (run 18).
