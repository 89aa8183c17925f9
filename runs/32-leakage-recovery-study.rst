==========================================
32 Leakage recovery study on run 30
==========================================

``make leakage-study`` (``scripts/studies/leakage_recovery.tcl`` and
``scripts/studies/swap_timing.tcl``, commit 9f4c1cc) on run 30's final
database and SPEF, one thread. The study changes no database: it asks how
much of the idle power at SS threshold swaps alone could remove, and what
would be left.

Why
===

The specification's idle target (at most 15% of full load, at SS, 0.63 V
and 100 C) is missed at SS: 27.86% on run 27 (5.979 of 21.459 mW), of
which 3.678 mW is leakage in the idle run, against 13.73% at TT. The idle
run's breakdown at SS (``make measure-power`` on run 27, *Integration
notes*, Power) gives the causes:

====================================== ========= ============ ==============
part of the idle power at SS           idle mW   of it leak   workload mW
====================================== ========= ============ ==============
clock tree buffers and loads           2.480     0.904        4.422
other cells (data logic)               2.489     2.426        12.031
flops                                  0.886     0.322        4.856
clock gates                            0.123     0.026        0.149
====================================== ========= ============ ==============

So the idle power is leakage (3.678 mW) and the clock that stays on: of
the 2.301 mW of dynamic idle power, the ungated tree below ``u_dsp_mux``
draws 1.487 mW. The dynamic idle power alone is 12.5% of the workload's
dynamic power, so 15% leaves about 0.43 mW for all leakage at SS.

Method
======

Data cells (every standard cell that drives no clock net) are swapped one
threshold up, SLVT to LVT and LVT to RVT, in rounds: a cell whose worst
setup slack at SS (``pst_func.sdc``, run 30's SPEF) is at least T is
swapped, then every swapped cell whose worst slack fell under 10 ps is
swapped back, until none is; T runs from 200 ps down to 25 ps. A second
step can take a cell from SLVT to RVT. Leakage is summed with the
Liberty's default state probabilities, so its figures are lower than the
measurement's, which uses the bench's states; the study uses them as
ratios. The RVT cells have the same footprints and pins as the LVT ones,
so a swap keeps every wire.

Rounds::

    leakage recovery: T 200 ps, 53258 swapped, 53258 kept
    leakage recovery: T 150 ps, 17769 swapped, 17496 kept
    leakage recovery: T 110 ps, 17824 swapped, 15796 kept
    leakage recovery: T  80 ps, 16698 swapped, 10926 kept
    leakage recovery: T  60 ps, 15385 swapped, 5739 kept
    leakage recovery: T  45 ps, 17844 swapped, 2400 kept
    leakage recovery: T  35 ps, 21378 swapped, 577 kept
    leakage recovery: T  25 ps, 27309 swapped, 33 kept

103,595 instances end with another master.

Leakage
=======

Standard-cell leakage at SS, default state probabilities, mW:

========= ========= ========= ========
kind      threshold before    after
========= ========= ========= ========
clock     SLVT      0.7496    0.7496
clock     LVT       0.0003    0.0003
flop      LVT       0.3199    0.0966
flop      RVT                 0.0331
flop      SLVT      0.0607    0.0414
logic     LVT       0.9345    0.2313
logic     RVT                 0.1083
logic     SLVT      0.5039    0.2821
total               2.5689    1.5426
========= ========= ========= ========

The swaps remove 40% of the leakage. The clock tree's SLVT buffers, which
no swap touches, are then half of what is left (0.7496 mW).

Timing with the swaps
=====================

Each mode and corner in a process of its own, from the final database,
the SPEF and the list of masters (``swap_timing.tcl``), worst slack in ps
(OpenSTA, the flow's view, not sign-off's):

====== ====== ========== ========== ========= =========
mode   corner setup      setup      hold      hold
              before     after      before    after
====== ====== ========== ========== ========= =========
func   SS     5.02       4.20       9.30      12.34
func   FF     288.60     285.78     8.68      9.63
shift  SS     3,900.56   3,744.46   39.72     40.43
shift  FF     4,221.04   4,173.11   12.61     13.55
====== ====== ========== ========== ========= =========

For func at SS and for shift at SS and FF, all delays and arrivals were
found again after the swaps and gave the same figures (func at FF was run
before that step was added to the script). The study's own process, after its rounds
of swaps and swaps back, read a worst setup slack of -226.99 ps at SS in
func, which the fresh processes do not reproduce; its incremental timing
after many swaps back is not trusted here, and the table's figures are the
fresh processes'. Sign-off did not run on the swapped design, and the
bench's power runs were not made with it.

Estimate of the idle share
==========================

Run 27's measured leakage scaled by the study's ratio (1.5426 / 2.5689),
everything else as measured; an estimate, since the ratio comes from run
30's database and default state probabilities:

========================================== ========== ========== =======
case                                       idle mW    load mW    share
========================================== ========== ========== =======
as measured (run 27, SS)                   5.979      21.459     27.86%
data cells swapped (this study)            4.509      20.227     22.3%
and the clock tree's buffers in LVT        3.602      19.466     18.5%
no leakage at all                          2.300      18.374     12.5%
========================================== ========== ========== =======

The third row takes the LVT clock buffers' leakage as 15.5% of the SLVT
ones' (the ratio of the two BUFx2 cells at SS); it is not a run, and LVT
tree buffers would also lengthen the clock's insertion delay, which
already misses its limit.

Conclusion
==========

Threshold swaps on the data cells would take the idle share at SS from
27.9% to about 22%, with setup and hold kept in the flow's view; they do
not reach 15%. What limits is the clock that stays on between bursts (1.5
mW of idle power in the tree below ``u_dsp_mux``, which feeds the ungated
registers and the trunks to the gates) together with the SLVT tree
buffers' leakage. Meeting 15% at SS needs both: the swaps, and fewer
registers on the ungated tree (an RTL change: enables for the registers
that run between bursts), with tree buffers of a higher threshold. The
swaps are not part of the flow; the record of the release run keeps the
measured figure.
