=====================
11 RTL timing rework
=====================

The cache, extrapolator, coefficient port and Stokes sums were reworked for
the paths that run 07 left failing, with every cycle count and output bit
unchanged (model tests, unit benches and all eleven bench runs pass, the
extrapolator sweep matches all 155,012 entries). The RTL was then placed
three times from synthesis on the flow of this commit's parent, with the
SRAM clock pins modelled 80 ps early in the timing scripts of the run (the
flow SDC did not apply that model: its pin pattern matched nothing, which
this commit fixes).

=========================================== ============== ============== ==============
setup at the slow corner, SRAMs 80 ps early  run 07 RTL     first rework   final rework
=========================================== ============== ============== ==============
WNS                                         -47.1 ps       -73.0 ps       -81.3 ps
TNS                                         -724 ps        -621 ps        -3,154 ps
failing endpoints                           47             36             204
=========================================== ============== ============== ==============

The rework moved the gate enable register off the request arbitration (its
worst path went from -47 to +227 ps), took the age saturation out of the G3
multiplier input (+31 ps), split the drift shift between G4 and G5 (+21
ps), negated the Newton product inside the Booth digits (+5 ps), made G11 a
single add (+14 ps) and separated the grant select of the coefficient port
(+164 ps). Still failing are the valid-bit row lookup of 2,048 bits (worst
-34.6 ps, about 300 ps of buffering the row index before the mux tree), G5
to G6 (-49 ps) and the Stokes pair stage (-81.3 ps, the worst path), whose
adders synthesize as ripple chains of majority cells.

Logic that was not changed moved by 50 to 110 ps between the three
placements, so the placement noise is as large as the gains. The stage goal
of -44 ps is not met. The run 07 RTL was not placed again on this flow, so
the share of the flow change (the load enables of the root-gated units
now synthesize as multiplexers) in the difference is not known.
