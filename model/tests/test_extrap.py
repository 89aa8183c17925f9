import functools
import math
import random

import pytest

from pst_model.cache import Cache
from pst_model.extrap import (
    AGE_LIMIT, CORRECTION_BITS, IDENTITY_U, ROUNDING_NEGATIVE, ROUNDING_POSITIVE, SEED_Y_BITS,
    drift_delta, extrapolate, invalid_context, norm_square, normalize,
    normalize_terms, pack_matrix, prescale, reduce_age, rsqrt_table, unpack_matrix,
)

LSB14 = 1.0 / (1 << 14)
LSB12_IN_LSB14 = 4.0
UNITS_PER_SECOND = 1e9 / 819.2


def exact_normalized(parts):
    norm = math.sqrt(sum(p * p for p in parts))
    return [p * (1 << 14) / norm for p in parts]


def worst_error(parts):
    return max(abs(o - e) for o, e in zip(normalize(parts), exact_normalized(parts)))


def output_error_bounds():
    """Lowest and highest output error in LSB14 from the scale error range."""
    low, high = scale_error_range()
    # The floor of a * y0 lowers the product by under one unit of 2^-16.
    truncation = ((1 << 17) + (1 << 10)) / 2.0 ** 19
    low *= 1 << 14
    high *= 1 << 14
    bounds = []
    for rounding, unrounded_low, unrounded_high in (
            (ROUNDING_POSITIVE, low - truncation, high),
            (ROUNDING_NEGATIVE, -high - truncation, -low)):
        rounding /= 2.0 ** 19
        bounds += [unrounded_low + rounding - 1, unrounded_high + rounding]
    return low, high, min(bounds), max(bounds)


@functools.lru_cache(maxsize=None)
def scale_error_range():
    """Relative error of the scale factor over every mantissa class, both ends."""
    low, high = 1.0, -1.0
    for m in range(1 << 15, 1 << 17):
        for mantissa in (m << 13, (m << 13) + 8191):
            _, _, y, correction = normalize_terms(mantissa)
            scale = y * ((1 << 17) + correction) / 2.0 ** (SEED_Y_BITS + 17)
            error = scale * math.sqrt(mantissa / 2.0 ** 28) - 1
            low = min(low, error)
            high = max(high, error)
    return low, high


# seed table

def test_seed_table_shape():
    table = rsqrt_table()
    assert len(table) == 128
    for index, (y, square, check) in enumerate(table):
        assert 1 << (SEED_Y_BITS - 1) < y < 1 << SEED_Y_BITS
        assert square == (y * y + 64) >> 7
        assert 0 <= square < 1 << 11
        assert 0 <= check < 1 << 10
        octave, step = index >> 6, index & 63
        m_low = (1 << (15 + octave)) + (step << (9 + octave))
        assert check == (1 << 16) - 1 - ((m_low * y * y) >> 17)


def test_correction_close_to_newton():
    # correction against 2^16 (1 - m y0^2) - 1 from the full product
    limit = 1 << (CORRECTION_BITS - 1)
    worst = 0
    for m in range(1 << 15, 1 << 17):
        for mantissa in (m << 13, (m << 13) + 8191):
            _, _, y, correction = normalize_terms(mantissa)
            exact = (1 << 16) - 1 - ((m * y * y) >> 17)
            assert -limit <= correction < limit
            worst = max(worst, abs(correction - exact))
    print(f"correction within {worst} of the full product")
    assert worst <= 2


# normalization error

def test_error_bound_over_every_norm():
    # Within one mantissa class the computation is fixed and the exact value
    # is monotonic, so the class ends bound every n in [0.25, 4).
    low, high, bound_low, bound_high = output_error_bounds()
    print(f"scale error {low:.3f} to {high:.3f} LSB14, "
          f"output error within {bound_low:.3f} to {bound_high:.3f} LSB14")
    assert max(-bound_low, bound_high) < LSB12_IN_LSB14


def test_error_single_part_exhaustive():
    worst = 0.0
    for value in range(8192, 1 << 14):
        for parts in ([value, 0, 0, 0], [0, -value, 0, 0], [0, 0, 0, value]):
            worst = max(worst, worst_error(parts))
    print(f"single part worst {worst:.3f} LSB14")
    _, _, bound_low, bound_high = output_error_bounds()
    assert worst <= max(-bound_low, bound_high) < LSB12_IN_LSB14


def test_error_dense_random():
    # every norm, down to parts of one LSB
    generator = random.Random(7)
    worst = 0.0
    count = 0
    while count < 100000:
        scale = 1 << generator.choice((14, 13, 12, 10, 7, 4, 1))
        parts = [generator.randint(-scale + 1, scale - 1) for _ in range(4)]
        if not any(parts):
            continue
        worst = max(worst, worst_error(parts))
        count += 1
    print(f"random worst {worst:.3f} LSB14")
    _, _, bound_low, bound_high = output_error_bounds()
    assert worst <= max(-bound_low, bound_high) < LSB12_IN_LSB14


def test_small_norm_is_normalized():
    # n below 0.25, down to a single LSB, leaves at unit length
    _, _, bound_low, bound_high = output_error_bounds()
    bound = max(-bound_low, bound_high)
    cases = [[2000, -1000, 500, 0], [4915, 0, 0, 0], [1638, 0, 0, 0], [1, 0, 0, 0],
             [0, 0, 0, -1], [-1, 1, -1, 1], [8191, 8191, 8191, 8191],
             [-8192, -8192, -8192, -8192], [-4096, 0, 0, 0], [0, 4095, -4096, 0]]
    for value in range(1, 8192):
        cases += [[value, 0, 0, 0], [0, -value, 0, 0], [value, -value, value // 3, 0]]
    worst = 0.0
    for parts in cases:
        error = worst_error(parts)
        assert error <= bound, parts
        worst = max(worst, error)
        out = normalize(parts)
        length = sum(o * o for o in out) / 2.0 ** 28
        assert abs(length - 1) < 4 * bound / (1 << 14), parts
    print(f"small norm worst {worst:.3f} LSB14 over {len(cases)} entries")


def test_prescale():
    for parts in ([1, 0, 0, 0], [-1, 0, 0, 0], [0, 8191, 0, -8192], [-16383, 3, 0, 0],
                  [100, -200, 300, -400], [-8192, -8192, -8192, -8192]):
        scaled, shift = prescale(parts)
        assert scaled == [p << shift for p in parts]
        assert 1 << 13 <= max(abs(p) for p in scaled) < 1 << 14
        assert 1 << 26 <= norm_square(scaled) < 1 << 30
    assert prescale([0, 0, 0, 0]) == ([8192, 0, 0, 0], 0)


def test_zero_entry_is_identity():
    assert normalize([0, 0, 0, 0]) == [16384, 0, 0, 0]
    assert normalize([0, 0, 0, 0]) == normalize([16383, 0, 0, 0])


def test_norm_square_exact():
    generator = random.Random(3)
    for _ in range(10000):
        parts = [generator.randint(-16383, 16383) for _ in range(4)]
        assert norm_square(parts) == sum(p * p for p in parts)


# DR-04: large drift is renormalized

@pytest.mark.parametrize("angle", [1.0, 1.41])
def test_large_drift_renormalized(angle):
    # a = e^(j pi/4), b = 0, drift along b with angle radians over the age
    half = round((1 << 14) / math.sqrt(2))
    u = pack_matrix([half, half, 0, 0])
    age = 1 << 10
    drift_scale = 4
    step = round(angle * half * (1 << drift_scale) / age)
    d = pack_matrix([0, 0, step, step])
    result = extrapolate(u, d, 0x00000080, True, False, age, drift_scale)
    raw = unpack_matrix(result["u_raw"])
    norm = sum(p * p for p in raw) / float(1 << 28)
    assert norm == pytest.approx(1 + angle * angle, rel=2e-3)
    out = unpack_matrix(result["u_ext"])
    power = sum(p * p for p in out) / float(1 << 28)
    print(f"angle {angle}: n = {norm:.4f}, output power {power:.6f}")
    assert abs(power - 1) < 2.0 ** -12
    for o, e in zip(out, exact_normalized(raw)):
        assert abs(o - e) < LSB12_IN_LSB14


def test_parts_saturate_below_two():
    u = pack_matrix([16384, 0, 0, 0])
    d = pack_matrix([32767, -32768, 32767, -32768])
    result = extrapolate(u, d, 0, True, False, AGE_LIMIT, 0)
    assert unpack_matrix(result["u_raw"]) == [16383, -16383, 16383, -16383]
    assert sum(p * p for p in unpack_matrix(result["u_ext"])) == pytest.approx(1 << 28, rel=1e-3)


# drift arithmetic

def test_reduce_age():
    assert reduce_age(0) == (0, 0)
    assert reduce_age(65535) == (65535, 0)
    assert reduce_age(65536) == (32768, 1)
    assert reduce_age(65537) == (32768, 1)
    assert reduce_age(AGE_LIMIT) == (1 << 15, 7)


def test_drift_delta_truncates_toward_minus_infinity():
    assert drift_delta(1, 1, 4) == 0
    assert drift_delta(-1, 1, 4) == -1
    assert drift_delta(-16, 1, 4) == -1
    assert drift_delta(-17, 1, 4) == -2
    assert drift_delta(3, 65537, 0) == 3 * 65536
    assert drift_delta(-32768, AGE_LIMIT, 0) == -(1 << 37)


# DR-05: age wraps, scrub saturates it

def test_age_saturates():
    tq = 100 << 8
    assert extrapolate(IDENTITY_U, 0, tq, True, False, 100 + AGE_LIMIT + 5, 4)["age"] == AGE_LIMIT
    assert extrapolate(IDENTITY_U, 0, tq, True, False, 100 + AGE_LIMIT - 1, 4)["age"] == AGE_LIMIT - 1
    assert extrapolate(IDENTITY_U, 0, tq, True, True, 101, 4)["age"] == AGE_LIMIT


def test_age_wrap_with_scrub():
    old_time = round(1.00 * UNITS_PER_SECOND) & 0xFFFFFF
    fresh_time = round(14.90 * UNITS_PER_SECOND) & 0xFFFFFF
    grant_time = round(15.00 * UNITS_PER_SECOND) & 0xFFFFFF
    cache = Cache()
    cache.write_entry(5, IDENTITY_U, pack_matrix([0, 0, 64, 0]), old_time << 8)
    # without a scrub the wrapped age is small
    entry = cache.read(5)
    wrapped = extrapolate(entry.u, entry.d, entry.tq, entry.entry_valid, entry.stale, grant_time, 4)
    assert wrapped["age"] == (grant_time - old_time) & 0xFFFFFF
    assert wrapped["age"] < 0.26 * UNITS_PER_SECOND
    # quarter events from 5.15 s to the wrap at 13.74 s, then a fresh write
    assert cache.scrub(1) == []
    assert cache.scrub(2) == []
    assert cache.scrub(3) == [5]
    assert cache.scrub(0) == []
    cache.write_entry(9, IDENTITY_U, 0, fresh_time << 8)
    entry = cache.read(5)
    assert extrapolate(entry.u, entry.d, entry.tq, True, entry.stale, grant_time, 4)["age"] == AGE_LIMIT
    entry = cache.read(9)
    age = extrapolate(entry.u, entry.d, entry.tq, True, entry.stale, grant_time, 4)["age"]
    assert age == (grant_time - fresh_time) & 0xFFFFFF


# DR-03: defaults

def test_invalid_entry_defaults():
    cache = Cache()
    cache.write_entry(1020, 0x1234_5678_9ABC_DEF0, 0x7FFF_7FFF_7FFF_7FFF, 0xFFFF_FFFF)
    cache.reset()
    entry = cache.read(1020)
    assert (entry.u, entry.d, entry.tq, entry.entry_valid, entry.stale) == (IDENTITY_U, 0, 0, False, False)
    result = extrapolate(entry.u, entry.d, entry.tq, entry.entry_valid, entry.stale, 0xABCDEF, 15)
    assert result["age"] == 0
    assert unpack_matrix(result["u_raw"]) == [16383, 0, 0, 0]
    assert unpack_matrix(result["u_ext"]) == [16384, 0, 0, 0]
    assert result == invalid_context(0xABCDEF, 15)


def test_partial_packet_write_on_invalid_entry():
    cache = Cache()
    cache.packet_write(77, 1, 0x0001_0002_0003_0004)
    entry = cache.read(77)
    assert (entry.u, entry.d, entry.tq, entry.entry_valid) == (IDENTITY_U, 0x0001_0002_0003_0004, 0, True)
    result = extrapolate(entry.u, entry.d, entry.tq, True, False, 1000, 0)
    assert result["age"] == 1000
    assert unpack_matrix(result["u_raw"]) == [16383, 3000, 2000, 1000]
