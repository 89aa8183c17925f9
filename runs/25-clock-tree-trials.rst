==========================
25 Clock tree trials
==========================

Trees built on run 24's placed database (``3_place.odb``, commit dd693df)
to find what holds the ``clk_dsp`` insertion delay above 350 ps. Each
trial runs the flow's tree set-up, the tree builder, detailed placement
and the flow's post-tree hook up to timing repair (SLVT swap, SRAM clock
gates), in a scratch folder outside the build, at 2 threads. Figures are
read on placement parasitics with clock wires on M5, at SS, without
derate and before repair. They are relative: on run 22, the same reading
gave 453.9 ps for a tree that its SPEF read at 430.2 ps.

The trial scripts are not part of the flow. Nothing from them is in the
flow yet.

Results
=======

======= ====================================================== ========= ========= ========= ============ ==========
trial   tree                                                   latest    mean      skew      always-on    tree cells
                                                                                             clock cap
======= ====================================================== ========= ========= ========= ============ ==========
base    the flow of commit 39d70d9                             451.5 ps  407.6 ps  97.7 ps   1,436.8 fF   1,196
A       every clock gate copied so that no copy has more       406.9 ps  360.7 ps  95.5 ps   2,437.2 fF   2,089
        than 40 sinks (203 copies, k-means by location)
C       A, and a three-level tree above the gates built by     459.2 ps  413.5 ps  107.4 ps  2,010.1 fF   2,030
        script (k-means leaves of 12 gates, 6 middle buffers)
E       A, the 419 ungated registers behind 11 buffers in      370.3 ps  326.8 ps  140.0 ps  1,943.9 fF   2,019
        groups of 40, and ``-no_insertion_delay``
H       A and E's buffers under a script-built H-tree from     507.7 ps  470.1 ps  99.1 ps   2,225.6 fF   2,067
        the mux (centre, halves, quadrants, 16 taps, 50
        leaves)
J       E with sink clusters of 12 within 40 um                373.4 ps  328.5 ps  101.6 ps  2,055.2 fF
======= ====================================================== ========= ========= ========= ============ ==========

A trial with E's settings and ``-macro_clustering_size 12
-macro_clustering_max_diameter 40`` gave E's figures to the tenth.

Diagnosis
=========

In the base tree every register sits two or three buffer levels below a
clock gate, and the tree builder pads the gates' clock pins with delay
buffers to balance the subtrees. The gate clock pins arrive between
236 ps and 322 ps, and five or six buffers stand between the mux and each
gate, one or two of them delay buffers.

Copies of the large gates (A) make every subtree two levels deep and
about 70 ps from gate to register, which takes 45 ps off the latest
register. The always-on clock capacitance grows by 70%, because each copy
is a sink of the always-on tree.

Without the insertion-delay balancing (E), no delay buffers are placed,
and the gate clock pins arrive between 179 ps and 290 ps. The spread is
the tree above the gates, which the builder makes with only two H-tree
levels and about 20 leaf buffers for 340 sinks. The late branches are
the leaves with the most sinks (``clkbuf_leaf_0``, 70 ps after the
fastest leaf) and the branches where repair added two long-wire
repeaters (``max_length*``). Smaller clusters (J) cut the spread to
101.6 ps but not the latest register.

Trees built by script above the gates were slower. With the root at the
centroid (C), repair added two repeaters between the mux and the root,
and each middle buffer drove about 400 um of wire (72 ps). The H-tree
(H) balances wire length by construction, but its six buffer levels
took 44 to 60 ps each, so the gates' clock pins arrived after 370 ps.

Tree above the gates
====================

A table of every stage of trial E (input and output arrival, fanout and
the box of the driven net) shows where the tree above the gates loses its
time. The builder gives the root two buffers whose nets span 230 and 157
um with 12 and 8 loads, and the leaf buffers' inputs then arrive between
147.6 ps and 242.9 ps: the spread is wire delay on those two nets. The leaf
nets themselves span 35 to 115 um. Four more trials on E's structure:

======= ====================================================== ========= ========= ========= ============
trial   change from E                                          latest    mean      skew      always-on
                                                                                             clock cap
======= ====================================================== ========= ========= ========= ============
K1      ``-distance_between_buffers 50                         400.3 ps  345.5 ps  125.2 ps  1,959.5 fF
        -branching_point_buffers_distance 25``
K2      ``-sink_clustering_levels 2 -balance_levels``          370.3 ps  326.8 ps  140.0 ps  1,943.9 fF
K3      clusters of 12 within 30 um,                           363.7 ps  327.3 ps  89.5 ps   2,077.7 fF
        ``-distance_between_buffers 50``
S1      K3, and each upper net over 100 um split by script     371.0 ps  325.3 ps  106.1 ps  2,166.7 fF
        into buffers of 4 loads at k-means centres
======= ====================================================== ========= ========= ========= ============

K2 built E's tree again to the tenth. K3 has the lowest latest register
and skew of all trials, still 14 ps and 10 ps over the limits on placement
parasitics, and the always-on capacitance 45% over the flow's tree. The
extra level of S1 cost more than the shorter wires gained. A trial with
K3's settings that split only leaf nets found none over 60 um.

Next step
=========

Keep A and E's structure (shallow subtrees, no delay buffers) and repair
the late branches of the tree above the gates: split the leaves that
drive the most sinks, and place the long-wire repeaters so that the
branches they serve stay within the skew limit, then pad only the early
gates. The always-on capacitance that the copies add works against the
idle-power target and has to be weighed on the routed database.
