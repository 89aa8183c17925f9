==========================
21 Reset bound trial
==========================

Run 19 missed shift-mode removal by up to 25.5 ps from ``rst_n`` to the
reset synchronisers, because the flow constraints gave ``rst_n`` no clock
and cut its hold, so repair never saw the check that shift mode makes. This
run (commit f728b6a, 8 threads, from an empty build folder) timed ``rst_n``
in the flow constraints against ``clk_scan`` with the shift budget of
5,000 ps each way, kept its one-period ``set_max_delay`` and dropped the hold
cut. It also added a buffer at each ``scan_out`` port and 20% slew and
capacitance margins to the global-route repair.

After the tree, before repair, the clock-tree hook read:

::

    tns max -8110604.50
    wns max -5149.80
    worst slack min -193.08

The bound counts the input delay from the pin, so 5,000 ps of outside delay
failed every path through the test-mode reset bypass, about 1,500 endpoints
at -5.1 ns. The placer had also weighted its nets by those false misses. The
run was stopped in the tree stage's repair.

The fix (commit 91ccd0c) keeps ``rst_n`` on ``clk_scan`` with 0 ps of
outside delay both ways, so that the removal check references the mean
``clk_scan`` arrival as shift mode does, and the bound stays one ``clk_dsp``
period from the pin. Read on this run's placed database with the fixed file:

=================== ================ ================
                    run 20           run 21 placement
=================== ================ ================
setup WNS (SS)      -61.0 ps         -58.2 ps
setup TNS (SS)      -1,949.5 ps      -5,037.8 ps
hold WNS (FF)       +0.1 ps          +0.4 ps
=================== ================ ================

Worst path from ``rst_n`` at SS, through the reset bypass to
``u_cache.entry_valid[123]``: 483.2 ps arrival against 854.0 ps required
(+370.8 ps). Removal at ``u_dsp_reset.u_stage2`` at FF: +58.0 ps on ideal
clocks. The larger TNS comes from the placer's weighting, so the flow was started
again from synthesis with commit 91ccd0c. That placement is the one of run
22. Its tree stage then read, before and after repair:

::

    tns max -544337.69          tns max -107086.16
    wns max -340.67             wns max -89.69
    worst slack min -179.73     worst slack min 5.11

Most of the misses were again false. The bound on ``rst_n`` is a
``set_max_delay -ignore_clock_latency``, but the port delay now counts from
the ``clk_scan`` reference register, whose latency is not a clock latency to
the timer. After the tree that register's 609 ps of arrival at SS entered
every path through the reset bypass (``rst_n`` to
``u_stokes.solver.normalize``: 1,044.5 ps against 871.1 ps, -173.3 ps), and
repair spent its effort there while the worst real path
(``u_cache.g2_source[1]`` to ``u_cache.u_extrap.g3_age[20]``) stayed at
-134.0 ps.

Commit b5a3c3f keeps the bound until the tree is built, when the reference
has no latency, and the tree hook removes it after sourcing the constraints
again. On this tree, with the bound removed, setup read -134.0 ps (TNS
-18,611.6 ps) at SS, and the worst paths were real. The placement does not
change, since the constraints before the tree are the same, so the tree
stage was run again on it.
