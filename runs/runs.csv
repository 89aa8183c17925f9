run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01-first-placement,f68936d+,place,-227.4,-63161.9,-6.6,,,16670,first placement of the full RTL; utilization 55.30% against 54% +/- 1; placement growth allowance set from it
02-clean-placement,f68936d+,place,-120.6,-19864.7,-11.6,0,,16548,from an empty build directory; floorplan check passes at 53.20%; overflow from a trial global route before the clock tree
03-macro-outside-core,f68936d+,floorplan,,,,,,,outline forced to 4:1; the macro step stops on a cache macro outside the core as planned
04-check-bad-input,f68936d+,place,,,,,,,spoiled copy of run 01's database; the floorplan check fails nine checks and exits 1
05-channel-rows,38d1eeb~,place,-173.8,-51598.3,-9.4,,,16127,row halo 0.45 um so channel rows stay 14 um long; supplies of placed cells connected
06-baseline-placement,2ddcef3,place,-66.4,-4203.5,-9.7,0,,16184,from an empty build directory; 53.12% placed; allowance lowered to 6%
07-placement-allowance,2ddcef3,place,-75.1,-1047.9,-9.6,0,,16173,allowance 6%; 53.76% placed; every floorplan check passes
08-nested-gates-tree,2ddcef3+,cts,,,,,,,tree on run 07 placement; 609 ps insertion with leaf gates behind root gates; stopped before repair
09-first-full-pass,97ffea9,global route,-259.4,-420505.0,-105.7,0,37617,17826,global-route parasitics without repair; router violations after its first iteration; detailed route stopped; clock tree insertion 605.0 ps and skew 238.3 ps
10-split-cache-gate,757c05a,cts,,,,,,,tree trial on run 09 placement; register arrival spread 73.2 ps; insertion 439.5 ps; not repaired
11-rtl-timing-rework,b85f961~,place,-81.3,-3154,,,,,reworked grant path RTL; SRAMs modelled 80 ps early in the run scripts; 204 endpoints
12-reworked-rtl-placement,b07ffbd,place,-43.8,-1837.2,0.2,,,,flow SDC with SRAMs 80 ps early; func SDC alone -75.2 ps; shift clean; clock tree tried twice and stopped
13-column-gate-copies,b07ffbd+,cts,,,,,,,tree trial on run 12 placement; SRAMs 22 to 110 ps early; register spread 108.2 ps; insertion 488.7 ps by the script; not repaired
14-valid-gating-placement,dea3381,place,-107.8,-14898.6,0.4,,,,grouped valid bits; worst paths in the extrapolator G5 and G8 stages; 53.93% placed
15-extrapolator-and-abc-target,3fbab1a,place,-59.9,-939.4,0.3,,,,G5 add and clamp per fine shift; ABC mapping rounds with a 580 ps delay constraint; worst path the G1 valid-bit row lookup
16-lookup-split-placement,6bc124b,place,-41.1,-1169.1,-0.2,,,,grant row and other row looked up side by side; goal of -44 ps met; func SDC alone -93.2 ps; shift clean; 127568 cells
17-sram-latency-after-tree,5c10cba,cts,-96.9,,-332.6,,,,SRAM clock pins still ideal at -80 ps after the tree; repair chased false misses; fixed in 621b6dc; repeated: -56.0 ps and hold +9.5 ps
18-tree-and-global-route,621b6dc,global route,-218.9,-91813.0,-175.7,0,,,tree on run 16 placement repaired to -0.8 ps and hold +8.4 ps; global route 22.7% no overflow; slack before repair; repair not finished
20-frozen-outline-placement,368df27,place,-61.0,-1949.5,0.1,,,26680,frozen outline 666 rows (287.712 x 179.820 um core); 51.57% placed; worst path the Stokes pair stage
19-resistance-aware-route,210acb7,route (2 iterations),0.5,,3.6,0,3811,27902,resistance-aware global route -15.9 ps after repair; detailed route stopped after 2 iterations; sign-off func setup +0.5 ps SS and hold +3.6 ps FF; shift hold -25.5 ps at ports
21-reset-bound-trial,f728b6a,cts,-5149.8,-8110604.5,-179.7,,,,rst_n on clk_scan with 5000 ps outside delay under a one-period bound; every reset bypass path false at -5.1 ns; again at 91ccd0c the reference register's 609 ps latency entered the bound; stopped in the tree repair both times
22-frozen-outline-pass,b5a3c3f,route (1 iteration),-8.1,-13.6,0.6,0,32287,27963,frozen outline; register arrays keep their names; rst_n removal and scan_out buffers in the flow; global route -19.7 ps after repair; sign-off by group: shift and hold met at every corner; func setup -8.1 ps at SS on 3 endpoints
23-detailed-route-convergence,14e6df8,route (10 iterations; stopped in the 11th),,,,0,10,27963,run 22's global route routed on: 32287 3723 2447 69 13 then 10 violations; all 10 are M4 spacing where stacked macros abut; no database written; floorplan now leaves 1.152 um between stacked macros
24-macro-gap-rebuild,41ebd9b,final (detailed route; ECO route out of memory),-42.1,-1569.8,-14.2,0,0,17879,1.152 um between stacked macros; detailed route converged to 0 violations in 7 iterations (2 h 44 min); whole signoff run: 23 checks pass and routing drc lvs pass but for their stale pending rows; func setup -42.1 ps SS; shift hold -14.2 ps SS at scan_in[2]; one pin 0.54 fF over its capacitance limit; insertion 444.8 ps and skew 109.8 ps on the SPEF; idle 15.75%
25-clock-tree-trials,41ebd9b,clock tree trials on run 24 placement,,,,,,,gate copies of at most 40 sinks and no delay buffers: latest register 370.3 ps against 451.5 ps on placement parasitics but skew 140.0 ps; script-built trunks slower (459.2 and 507.7 ps); nothing taken into the flow
26-eco-reroute,c259255+,eco and final (every net routed again),4.0,0.0,1.6,0,0,17871,ECO on run 24 route: cap/slew repair 2 buffers; 139 resizes (132 VT); 27 hold buffers; 35 of 40 clock delay buffers downsized; 2+2 delay buffers at the early buffer SRAMs; detailed route of every net 7 iterations to 0 (2 h 36 min); signoff slack and electrical pass; offsets and idle (13.73%) pass; insertion 438.0 ps skew 110.2 ps; lvs and drc fail on the GDS (13 M2 shapes missing; 42403 V1.M2.EN.2 markers)
27-eco-patches,508d8d9+,eco and final (every net routed again),4.0,0.0,1.6,0,0,17871,run 26's ECO with the routed database saved before the timing report's extraction (which dropped the router's patch shapes) and the ECO's first extraction in a process of its own; a route keeping the untouched wires stopped with DRT-1231 after 1 h 54 min; the route of every net repeated run 26's exactly; final DEF with 255033 patch rectangles
28-gate-copies-tree,508d8d9+,tree and global route (trial flow not committed),-36.5,-1959.2,5.6,0,,,gate copies of at most 40 sinks; ungated registers in groups of 40; -no_insertion_delay: latest register 442.6 ps and skew 154.7 ps at global route against 515.3 and 133.1 ps for the flow's tree; 5050 hold buffers at the tree; not taken into the flow
29-skew-padding,8dd6a10+,eco and final (every net routed again; window 72 set by hand),-1.1,-2.9,-1.6,0,,17893,run 27's ECO with 14 BUFx2 ahead of 11 early clock gates (2 rounds); 202 resizes (195 VT) and 238 hold buffers; detailed route 8 iterations to 0 (2 h 32 min); signoff slack fails by 1.1 ps setup (4 endpoints) and 1.6 ps hold (5 SI endpoints); skew 72.5 ps (met) insertion 438.7 ps; kept as a trial
30-route-once-flow,aa51d38+,final (one detailed route; swaps only after it),5.0,0.0,0.7,0,0,17962,run 24's placement; SLVT tree buffers; gate balancing in the tree and global-route hooks; global route repaired to -6.2 ps with margins; one detailed route at 14 threads 1 h 30 min to 0 violations; 7 threshold swaps after it; signoff slack and electrical pass; skew 75.9 ps insertion 431.4 ps on the SPEF
31-release-run,9f4c1cc (synthesis to tree at b54710f),final and whole sign-off (make signoff from an empty build),5.3,0.0,-54.1,0,0,17910,release run on a clean clone at 14 threads; a first part at b54710f was stopped in global-route hold repair on a misread progress table; 3 h 30 min to the GDS and 4 h 7 min to the verdict; one detailed route 1 h 12 min 45.8 GB; 5 threshold swaps after it; SIGNOFF FAIL: shift hold from scan_in to SI (-54.1 ps SS) and removal at the reset synchroniser (-26.8 ps) against the port budget's reference register chosen at global route; three scan_in ports without a buffer; skew 57.9 ps (met) insertion 383.8 ps; idle 27.86% at SS
32-leakage-recovery-study,9f4c1cc,study on run 30's final database (no database changed),4.2,,12.3,,,,threshold swaps of 103595 data cells where setup slack allowed (margin 10 ps): leakage 2.569 to 1.543 mW at SS (default state probabilities); fresh timing func SS setup 5.02 to 4.20 ps hold 9.30 to 12.34 ps; estimated idle share 22.3% at SS; the clock tree's SLVT buffers are half of what is left
33-release-run,5d0dbce (ECO onward at 8c646d5),final and whole sign-off (make signoff from an empty build),-1.5,-1.5,-6.3,0,0,17978,release run on a clean clone beside the locked limits at 14 threads; the flow times clk_scan again (run 31's floorplan SDC had cut every clk_scan path) and checks its ports at each step; ECO stopped twice (RSZ-0074 in its buffering path; escaped names in its swap list) and ran at 8c646d5 with 5 threshold swaps; 4 h 8 min to the GDS and 5 h 34 min to the end of make signoff; detailed route 1 h 21 min 45.3 GB; SIGNOFF FAIL on routing lvs slack clocks: setup -1.5 ps; removal -6.3 ps and hold -3.7 ps at the tester ports; one clock pin at 60.75 ps slew; one M4 short VSS to net23462; skew 61.3 ps insertion 416.4 ps
34-release-run,6e0a0c7,global route of make signoff from an empty build (detailed route not finished),8.9,0.0,14.0,0,,,layout pass of the extrapolator mend on a clean clone beside the locked limits at 14 threads; two earlier starts (332477d and 9f00f9a) stopped in the tree stage; synthesis with one ABC round (124554 cells); placement -58.4 ps TNS -4955.6 ps; tree -0.64 ps hold +5.4 ps with 6169 hold buffers; global route no overflow and after repair setup +8.9 ps hold +14.0 ps (FF) with 2124 hold buffers; figures in the flow view
35-release-run,b15b46f,final and whole sign-off (make signoff from an empty build),18.0,0.0,6.0,0,0,17469,layout pass of the extrapolator mend on a clean clone beside the locked limits at 14 threads; repeats run 34 to global route; detailed route 1 h 57 min to 0 violations 43.8 GB; ECO on the routed extraction setup +18.0 ps hold +5.3 ps (FF) with no swap; 4 h 54 min to the GDS; SIGNOFF FAIL 27 passed failed clocks (clock slew 69.34 ps at TT on 2 pins of one leaf net); 5 h 45 min to the verdict; idle 27.45% at SS; skew 72.1 ps insertion 389.0 ps
36-clock-slew-eco,ffea39c,ECO stage with the clock slew repair on run 35's routed database then final and whole sign-off,18.0,0.0,-0.4,0,658,17469,clock slew repair gave four registers of clknet_leaf_7_clk_dsp_root_regs a leaf buffer of their own (register clock slew 41.3 ps at most at SS on the flow's extraction; 74.0 before); ECO route of three clock nets two passes 1 h 23 min with 658 router markers left (657 M1/M2 spacing to the supply rails across the die and one V6 cut spacing on a routed net); hold at FF -5.0 ps after the route and -0.4 ps after the threshold trim of the new buffer and its driver; SIGNOFF FAIL on slack: hold -0.40 ps at FF on one scan path; insertion 378.9 ps skew 62.0 ps
37-leaf-clock-eco,a250598,ECO stage on run 35's routed database with the clock slew repair driven from the leaf net then hold buffers and a marker repair then final and whole sign-off,18.0,0.0,4.0,0,658,17469,clock slew repair gave the four registers of clknet_leaf_7_clk_dsp_root_regs a buffer of their own on that leaf net (register clock slew 45.4 ps at most at SS on the flow's extraction; 74.0 before); first ECO route of two nets two passes with 658 router markers left (657 M1/M2 spacing beside clock nets of the tree's non-default rule and one V5 cut spacing on the routed leaf net); hold at FF -3.1 ps into the moved registers (sign-off on that database read -3.118 ps and was stopped); three hold buffers and the leaf net laid anew; second ECO route of seven nets 2623 s with the same V5 marker; hold +4.0 ps at FF; SIGNOFF FAIL on routing only (27 passed); clocks pass (55.03 ps at an SRAM pin and 39.3 ps at the worst flop at TT); insertion 423.2 ps skew 106.3 ps; scan shift 16 chains 0 errors
38-cut-step,0fdec13,cut spacing step on run 37's routed database then final and whole sign-off,18.0,0.0,4.3,0,657,17469,flow/eco_cuts.tcl moved the M6 piece before a one-track jog of clknet_leaf_7_clk_dsp_root_regs onto the other track (router's checker 1 marker before and 0 after in the region); SIGNOFF PASS pst 28 passed; routing 6 of 6 with no violation (the router's 657 M1/M2 spacing markers beside clock nets of the non-default rule are not in sign-off's list); hold +4.3 ps at FF setup +18.0 ps at SS; clock slew 55.03 ps at an SRAM pin and 39.3 ps at the worst flop at TT; insertion 423.0 ps skew 106.1 ps; idle 27.48% at SS; scan shift 16 chains 0 errors; design of record
39-sibling-clock-eco,0c8f0df,make final (ECO with the clock slew repair from the net above the leaf buffer then hold marker and cut steps) on release run 35's routed database then whole sign-off,18.0,0.0,3.9,0,657,17469,clock slew repair gave the four registers of clknet_leaf_7_clk_dsp_root_regs a sibling of their leaf buffer on clknet_1_0_0_clk_dsp_root_regs; first ECO route of three nets 31 min 16 s peak 44.5 GB with 658 router markers (V6 cut spacing on clknet_1_0_0 as in run 36); hold -5.0 ps at FF then -0.4 ps after the trim of the new buffer and clkbuf_1_0_0 to LVT; one hold buffer before u_ctrl.loop_w0[62]/SI and clknet_1_0_0 laid anew; second ECO route 29 min 57 s with the same V6 marker; hold +4.0 ps at FF; the cut step moved the M7 piece before the jog (checker 5 markers before 4 after none new); ECO 6135 s in one make; SIGNOFF PASS pst 28 passed; hold +3.9 ps at FF setup +18.0 ps at SS; clock slew 55.03 ps at an SRAM pin and 38.3 ps at the worst flop at TT; insertion 378.7 ps skew 61.8 ps (met); idle 27.44% at SS; design of record
