Stokes estimator
----------------

The Stokes estimator (``pst_stokes``) sums the Stokes vectors of all preamble
symbols while the preamble arrives, eight symbols a cycle. When the control
unit starts it, a sequential solver rotates the mean Stokes vector by the
extrapolated matrix ``U_ext``, finds the smallest rotation C that turns the
result onto the reference vector ``s_ref``, and returns the normalized product
``W0 = C U_ext`` as a unitary pair (a0, b0). The solver has one 18 x 18
multiply-add and one digit-recurrence unit for square roots and reciprocals,
and takes a fixed 183 cycles.

For a symbol with polarizations ``x = XI + jXQ`` and ``y = YI + jYQ`` the
Stokes terms are ``S0 = |x|^2 + |y|^2``, ``S1 = |x|^2 - |y|^2``,
``S2 = 2 Re(x conj(y))`` and ``S3 = -2 Im(x conj(y))``. Quaternions
``q = (q0, q1, q2, q3)`` stand for the matrices ``q0 I - j (q1 s1 + q2 s2 + q3
s3)`` with ``s1 = [[1, 0], [0, -1]]``, ``s2 = [[0, 1], [1, 0]]`` and ``s3 =
[[0, -j], [j, 0]]``, so a pair (a, b) is the quaternion ``(Re a, -Im a, -Im b,
Re b)``. A matrix product is the quaternion product, and a unit quaternion
rotates the Stokes vector ``(S1, S2, S3)`` of any field it is applied to.

Ports
~~~~~

============== ===== ===================================================================
port           dir   description
============== ===== ===================================================================
``clear``      in    burst start: empties the sums, the pipeline and any running solve
``accumulate`` in    ``beat`` is a preamble beat
``beat``       in    256 bits, 8 symbols in the Tap format
``start``      in    pulse: start a solve, ignored while one runs
``u_ext``      in    ``{b, a}`` Q1.14, stable from ``start`` to ``done``
``s_ref``      in    s1 in 15:0, s2 in 31:16, s3 in 47:32, signed, sampled at ``start``
``abort``      in    drops the running solve, no ``done``
``done``       out   pulse, exactly 183 cycles after the ``start`` cycle
``w0``         out   ``{b0, a0}`` Q1.14, valid from ``done`` until the next ``start``
``busy``       out   beats in the pipeline, a solve running, or ``done`` high
============== ===== ===================================================================

A beat with ``accumulate`` in cycle c is in the sums from cycle c + 5. The
solve reads the sums first 5 cycles after ``start``, so ``start`` may come in
the same cycle as the last preamble beat. ``accumulate`` must stay low from
then until ``done``, because the solver shifts the sums in place. A beat with
``accumulate`` in the cycle of ``clear`` is the first beat of the new sums.

Sums
~~~~

Each beat passes an input register, 64 registered products (32 squares of 15
bits, 32 cross products of 16 bits), sums over symbol pairs and sums over the
beat before it reaches the accumulators. Every sum is exact. The accumulators
never overflow for 256 beats.

=========== ================================ ======= ===========================
register    value                            bits    range over 2,048 symbols
=========== ================================ ======= ===========================
``power``   S0                               32      0 to 2^27 (bits 31:28 are 0
                                                     until the solver shifts)
``stokes1`` S1                               28      -2^26 to 2^26
``half2``   S2 / 2 = sum of XI YI + XQ YQ    28      -2^26 + 2^19 to 2^26
``half3``   S3 / 2 = sum of XI YQ - XQ YI    27      -32,640 x 2,048 to 32,640 x 2,048
=========== ================================ ======= ===========================

Solver
~~~~~~

All values are two's complement. A shift right rounds toward minus infinity,
the multiply-add accumulator has 36 bits, and every stored result is the
18-bit field ``acc[k+17:k]`` for a shift k. Within the ranges below no stored
result overflows. ``d = (ar, -ai, -bi, br)`` is the quaternion of ``u_ext``
with ``a = ar + j ai`` and ``b = br + j bi``.

The solver runs these steps. The Python model (``pst_model.stokes``) computes
them in the same way and the RTL matches it bit for bit.

1. Normalize the reference. ``S = s_ref`` in 18 bits is shifted left while
   every part lies in -2^15 to 2^15 - 1 (at most 16 shifts).
2. Normalize the sums. In cycles 4 to 30 of the schedule, all four accumulators are shifted left
   together while every part of ``V = (S1 >> 12, (S2/2) >> 11, (S3/2) >> 11)``
   lies in -2^14 to 2^14 - 1 (at most 27 shifts). V has 17 bits and its
   largest part is then at least 2^14 in size. A one shifted out of bit 31
   of ``power`` sets an overflow flag. ``P = power >> 15`` (17 bits) is S0 in
   the scale of V, divided by 8.
3. Test the polarization. The light counts as depolarized when
   ``P^2 >= |V|^2``, that is when the degree of polarization is at most about
   1/8. This includes S0 = 0.
4. Rotate. With the Q1.14 integers of d, ``G = (ar^2 - ai^2 - bi^2 - br^2) >> 14``,
   ``p = (-ai V1 - bi V2 + br V3) >> 13`` and ``t = ((d1, d2, d3) x V) >> 13``
   give ``v_i = (G V_i + p d_i + t_i ar) >> 13``. The vector v is twice the
   rotated V times ``|a|^2 + |b|^2`` and stays below 2^17 in size.
5. Make a unit reference. ``r = isqrt(|S|^2)``,
   ``y = floor((2^32 - 1) / r)`` and ``H = (S y) >> 16`` (Q1.16).
6. Form the half-angle quaternion. With ``r = isqrt(|v|^2)`` and
   ``h = r 2^16 + v.H``, ``q0 = h >> 17`` and ``(q1, q2, q3) = (v x H) >> 17``.
   The vectors are opposite when ``h < 16 r``, that is when
   ``1 + cos theta < 2^-12`` (theta within 2^-5.5 rad, 1.27 degrees, of 180
   degrees).
7. Compose. ``w = (q d) >> 14`` with the quaternion product
   ``w0 = q0 ar + q1 ai + q2 bi - q3 br``,
   ``w1 = -q0 ai + q1 ar + q2 br + q3 bi``,
   ``w2 = -q0 bi - q1 br + q2 ar - q3 ai``,
   ``w3 = q0 br - q1 bi + q2 ai + q3 ar``.
8. Normalize coarsely. ``r = isqrt(|w|^2)``, ``y = floor((2^25 - 1) / r)``,
   ``w = (w y) >> 9`` (Q1.16).
9. Refine by a Newton step. ``m = |w|^2 >> 16`` and
   ``y = (3 x 2^31 - m 2^15) >> 16`` (Q1.16, 1.5 - m/2).
10. Round. ``a0 = ((2^17 + w0 y) >> 18) + j ((2^17 - w1 y) >> 18)`` and
    ``b0 = ((2^17 + w3 y) >> 18) + j ((2^17 - w2 y) >> 18)``.

``isqrt`` is the floor of the square root of accumulator bits 33:0 (17 result
bits), found two bits a cycle. The reciprocal ``floor((2^K - 1) / r)`` then
finds one bit a cycle with a 19-bit remainder. A divisor of zero gives 2^17 - 1.

Degenerate cases
~~~~~~~~~~~~~~~~

In each case below the quaternion is replaced by ``(2^15, 0, 0, 0)`` before
step 7, so C is the identity and W0 is ``u_ext`` renormalized.

=================================== ==============================================
case                                condition
=================================== ==============================================
zero reference                      ``s_ref`` is zero at ``start``
depolarized or no light             ``P^2 >= |V|^2`` in step 3
S0 overflow                         the overflow flag of step 2 (polarization
                                    below about 1/18)
opposite vectors                    ``h < 16 r`` in step 6
=================================== ==============================================

Schedule
~~~~~~~~

The multiply-add takes two stages for the product (four 9-bit partial
products, then their sum) and one for the accumulation. An operation issued in
cycle t leaves its result in the accumulator in cycle t + 4, and a dependent
operation can issue in cycle t + 5. Cycle 0 below is the cycle after
``start``.

========== =======================================================================
cycles     work
========== =======================================================================
0 - 15     reference shift, G
4 - 30     sum shift
16 - 56    ``|S|^2`` (root unit started in cycle 22), rotation, polarization test
57 - 86    ``|v|^2`` (root unit in cycle 63), H, half-angle quaternion, opposite test
87 - 106   composition
107 - 156  ``|w|^2`` (root unit in cycle 114), coarse normalization
157 - 169  Newton step
170 - 181  rounding into ``w0``
182        ``done``
========== =======================================================================

Accuracy
~~~~~~~~

The output is normalized so that ``|a0|^2 + |b0|^2`` lies within 3 x 2^-14
of 1 (2^-13 from rounding four parts, less than 2^-14 from the Newton step
and truncation). The largest error seen in 3,000 random solves is
1.71 x 2^-14.

With exact sums, the Stokes vector of ``W0`` applied to the preamble points
along ``s_ref`` within ``4e-4 + 3e-4 / (pi - theta)`` rad, where theta is the
angle between the rotated mean vector and ``s_ref``. The error grows toward
the opposite case because the rotation axis is then poorly defined. The
arithmetic ranges hold for ``|a|^2 + |b|^2`` of ``u_ext`` between 0.75 and
1.15. The extrapolator gives every context ``u_ext`` within 1.23 Q1.14 LSB
a part of its unit-length direction, that is within about 2^-11 of unit
length, whatever the length of the cache entry. Tests cover ``u_ext``
within 2^-11 of unit length.

Verification
~~~~~~~~~~~~

The model tests check the sign conventions numerically, the sums against
direct formulas, random unitary channels with preambles of known mean Stokes
vector (with ``U_ext`` the identity or a perturbed inverse channel), the
accuracy and normalization bounds above and each degenerate case. The unit
bench runs the RTL against model vectors: 1, 7 and 256 beats with random and
-128 symbols, random channels and solves, every degenerate case, ``start``
from the cycle of the last beat onward, ``clear`` with beats in flight, a
second ``start`` while running and ``abort`` at five points. It checks the
accumulators bit for bit 5 cycles after ``start``, ``w0`` bit for bit, the
``done`` cycle and ``busy``.
