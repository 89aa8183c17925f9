Extrapolator
------------

``pst_extrap`` turns one cache entry into the extrapolated, normalized
matrix ``U_ext``. It takes a new entry every cycle and never stalls. Grants
and burst contexts share it, and a tag travels with each entry. The entry
enters in G2, after the cache read, and the result register is loaded at
the end of G11, so that ``pst_coef`` registers it in G12. Products are built
by ``pst_extrap_multiplier`` (radix-4 Booth rows) and reduced by
``pst_extrap_compress`` (full adders on whole rows). Each stage ends in
carry-save form or starts with one carry-propagate add, never both
around a tree. The rounding row of G10 is a short increment of the
scaled part that runs beside the Booth rows and joins them at the last
reduction.

Stages
~~~~~~

===== ====================================================================
stage work
===== ====================================================================
G2    ``t_grant - t_last``
G3    reduction to 16 bits, rows of ``D * age``, saturated or invalid
      product chosen after the rows
G4    carry, shift by four times the upper two drift scale bits
G5    rest of the shift, ``U + D * age`` with the range test of the
      delta beside it, saturation (``u_raw``)
G6    rows of the four squares, two 4-to-2 reductions; beside them the
      prescale ``p`` and the zero test
G7    4-to-2 reduction, carry, shift left by ``2p``, leading one of ``n``
      (octave); parts shifted left by ``p``
G8    field selection, seed table, rows of the Newton correction and of
      ``a * y0``
G9    carries of the correction and of ``a * y0``
G10   rows of ``a * y0 * correction`` with the rounding term
G11   final add, result register
===== ====================================================================

The age is shown to the cache in G3 and ``u_raw`` in G5, where the burst
context takes them.

Arithmetic
~~~~~~~~~~

Matrix parts are Q1.14 (1.0 = 16384). Every floor below is a shift right
of a two's complement value.

========================== ===================================================
quantity                   definition
========================== ===================================================
age                        ``(t_grant - t_last) mod 2^24``, 2^22 when that is
                           2^22 or more or the entry is age-saturated, 0 for
                           an invalid entry
reduced age                ``m * 2^e``: the age with the bits below its 16
                           most significant bits cleared (``m < 2^16``)
drift                      ``delta = floor(D * m * 2^e / 2^s)``, ``s`` the
                           drift scale, in LSB of Q1.14
``u_raw`` part             ``u + delta`` saturated to [-16383, 16383]
prescale                   ``p`` = 14 minus the bit length of the largest part
                           magnitude, so that the parts ``r = u_raw * 2^p``
                           have their largest magnitude in [2^13, 2^14); an
                           all-zero ``u_raw`` is replaced by the identity at
                           half length, ``r = (8192, 0, 0, 0)``
``n``                      sum of the four squared parts of ``r``, exact,
                           units 2^-28, in [2^26, 2^30), that is 0.25 to 4
octave                     ``k = 1`` and ``M = 4 n`` for ``n < 2^28``, else
                           ``k = 0`` and ``M = n``, so ``M`` is in [2^28, 2^30)
mantissa                   ``m17 = floor(M / 2^13)``, Q2.15, in [1, 4)
table index                octave bit ``o = M[29]`` and the six bits after
                           the leading one of ``M``
========================== ===================================================

Because ``|u| < 2`` and every part saturates below 1, the norm of ``u_raw``
is below 4 and a delta beyond 2^17 saturates the sum in any case. G5
therefore adds only the low 18 bits of the delta and tests the upper bits
beside the add. A common power of two leaves the direction of ``u_raw``
unchanged, so the prescale changes the result only by rounding. G6 forms the
squares of the unscaled parts, and G7 shifts their exact sum left by ``2p``,
which is the norm of ``r``. A zero entry keeps its zero norm, which selects
no leading one and so the seed and octave of ``n = 2^26``, the norm of the
half-length identity that G7 passes to G8 in its place.

The seed table (``pst_rsqrt_seed``, written by ``model/gen_rsqrt_table.py``)
has 128 entries. Entry ``i = 64 o + j`` covers ``m`` in ``[lo, hi) =
2^o [1 + j/64, 1 + (j+1)/64)``:

=========== ======= ===========================================================
column      bits    value
=========== ======= ===========================================================
``Y``       9       ``round(2^10 / (sqrt(lo) + sqrt(hi)))``, ``y0 = Y / 2^9``
``S``       11      ``floor((Y^2 + 2^6) / 2^7)``, ``y0^2`` in units of 2^-11
``K``       10      ``2^16 - 1 - floor(lo * Y^2 / 2^17)`` with ``lo`` in units
                    of 2^-15 and ``Y^2`` in units of 2^-18
=========== ======= ===========================================================

One Newton step ``y1 = y0 (3 - m y0^2) / 2`` is folded into the scaling, so
``y1`` is never formed on its own:

=============== ===============================================================
quantity        definition
=============== ===============================================================
correction      ``c = K - floor(b * S / 2^10)``, where ``b`` holds the bits of
                ``m17`` below the index (9 bits for ``o = 0``, 10 for
                ``o = 1``); ``c`` is ``2^16 (1 - m y0^2) - 1`` within 2 units
scaled part     ``A = floor(r * 2^k * Y / 2^7)``, units 2^-16, 18 bits, for each
                prescaled part ``r``
result part     ``floor((A * (2^17 + c) + R) / 2^19)``, with
                ``R = 7 * 2^16`` for ``A >= 0`` and ``3 * 2^16`` for
                ``A < 0``
=============== ===============================================================

``A * (2^17 + c) / 2^19`` is ``r * 2^k * y0 * (1 + (1 - m y0^2) / 2)``,
which is ``r * y1`` scaled to Q1.14. The Newton error is always negative and
the floor of ``A`` lowers the result as well. The rounding constant is
therefore 7/8 LSB for positive and 3/8 LSB for negative parts, which centres
the error. An invalid entry (identity, ``u_raw`` part 16383) comes out as
exactly 16384.

Error bound
~~~~~~~~~~~

For every ``u_raw`` that is not zero, each output part is within 1.23 Q1.14
LSB of ``2^14 a / |u_raw|``, with ``a`` the part of ``u_raw``, that is under
0.31 Q1.12 LSB (the requirement is one Q1.12 LSB), since the prescaled norm
lies in [0.25, 4) where the bound below holds. A zero ``u_raw`` comes out as
the identity, exactly 16384 in the first part, as an invalid entry does.
The magnitude of a result part never exceeds 16385, so no saturation is
needed before ``pst_coef``. The shift to Q1.12 at the east port adds its own
truncation.

The bound is checked in the model tests. Within one value of ``m17`` the
scale factor ``Y (2^17 + c) / 2^26`` is fixed while ``1 / sqrt(M)`` is
monotonic, so the two ends of each of the 98,304 classes bound the relative
error of the scale for every ``n``. It lies within -0.80 and +0.35 Q1.14 LSB
at full scale. With the floor of ``A`` (under 0.26 LSB) and the rounding
constant this gives -1.23 to +1.23 LSB. Against floating point, a sweep of
every single-part input from 0.5 to full scale (worst 1.00 LSB), 100,000
random inputs with parts from one LSB to full scale (worst 1.02 LSB) and
24,583 entries with the norm below 0.25 (every single part below 0.5, and
three parts of every size; worst 1.00 LSB) stay inside the bound. The unit bench
compares the RTL bit for bit with the model over 207,780 entries, including
a sweep of ``n`` from 0.25 to 4, every single part from 0 to 8,191 with
either sign and 20,000 random entries with ``n`` below 0.25.
