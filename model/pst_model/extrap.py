# Extrapolator model

from math import isqrt

# formats
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
PART_LIMIT = (1 << 14) - 1
AGE_LIMIT = 1 << 22
IDENTITY_U = 1 << 14

# seed table shape
SEED_INDEX_BITS = 6
SEED_Y_BITS = 9
SEED_SQUARE_SHIFT = 2 * SEED_Y_BITS - 11

# normalization constants
TOP_PART_BIT = 13
IDENTITY_RAW = [1 << TOP_PART_BIT, 0, 0, 0]
N_FLOOR = 1 << 26
N_ONE = 1 << 28
CORRECTION_BITS = 11
PRODUCT_SHIFT = SEED_Y_BITS - 2
# rounding of 7/8 LSB for positive and 3/8 LSB for negative parts centres
# the one-sided Newton error and the floor of the seed product
ROUNDING_POSITIVE = 7 << 16
ROUNDING_NEGATIVE = 3 << 16
SCALE_SHIFT = 19


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_matrix(word):
    """Return the four parts (aI, aQ, bI, bQ) of a packed {b, a} word."""
    return [signed(word >> (16 * k), 16) for k in range(4)]


def pack_matrix(parts):
    word = 0
    for k, part in enumerate(parts):
        word |= (part & MASK16) << (16 * k)
    return word


def saturate(value, limit):
    return max(-limit, min(limit, value))


def age_of(tq, entry_valid, stale, t_grant):
    if not entry_valid:
        return 0
    if stale:
        return AGE_LIMIT
    return min((t_grant - (tq >> 8)) & MASK24, AGE_LIMIT)


def reduce_age(age):
    """Split age into m * 2^e with m below 2^16 and e as small as possible."""
    e = max(0, age.bit_length() - 16)
    return age >> e, e


def drift_delta(d_part, age, drift_scale):
    m, e = reduce_age(age)
    return ((d_part * m) << e) >> drift_scale


def seed_entry(index):
    """Return (Y, S, K) for one index.

    y0 = Y / 2^9, y0^2 = S / 2^11 (rounded) and K = 2^16 - 1 - m_low y0^2 2^16
    (floor of the product) for the lower end m_low of the interval.
    """
    octave = index >> SEED_INDEX_BITS
    step = index & ((1 << SEED_INDEX_BITS) - 1)
    # interval of m in units of 2^-SEED_INDEX_BITS
    low = (1 << octave) * ((1 << SEED_INDEX_BITS) + step)
    high = (1 << octave) * ((1 << SEED_INDEX_BITS) + step + 1)
    # y0 = 2 / (sqrt(low) + sqrt(high)) with 40 fraction bits
    precision = 40
    root_low = isqrt(low << (2 * precision - SEED_INDEX_BITS))
    root_high = isqrt(high << (2 * precision - SEED_INDEX_BITS))
    numerator = 1 << (SEED_Y_BITS + 1 + precision)
    y = (2 * numerator + root_low + root_high) // (2 * (root_low + root_high))
    square = (y * y + (1 << (SEED_SQUARE_SHIFT - 1))) >> SEED_SQUARE_SHIFT
    m_low = low << (15 - SEED_INDEX_BITS)
    check = (1 << 16) - 1 - ((m_low * y * y) >> 17)
    return y, square, check


def rsqrt_table():
    return [seed_entry(index) for index in range(2 << SEED_INDEX_BITS)]


_TABLE = rsqrt_table()


def seed_index(mantissa):
    """Index of a 30-bit mantissa in [2^28, 2^30): octave bit, then six bits."""
    if mantissa >> 29:
        return (1 << SEED_INDEX_BITS) | ((mantissa >> 23) & 0x3F)
    return (mantissa >> 22) & 0x3F


def norm_square(parts):
    """n in units of 2^-28, summed from the byte split of each part."""
    high = sum((part >> 8) * (part >> 8) for part in parts)
    cross = sum((part >> 8) * (part & 0xFF) for part in parts)
    low = sum((part & 0xFF) * (part & 0xFF) for part in parts)
    return (high << 16) + (cross << 9) + low


def prescale(parts):
    """Return (parts << p, p), p the common shift that brings the largest
    magnitude into [2^13, 2^14), so that n is 0.25 or more; a zero entry
    becomes the identity of an invalid entry."""
    largest = max(abs(part) for part in parts)
    if largest == 0:
        return list(IDENTITY_RAW), 0
    prescale_shift = TOP_PART_BIT + 1 - largest.bit_length()
    return [part << prescale_shift for part in parts], prescale_shift


def normalize_terms(n):
    """Return (shift k, mantissa, Y, correction) for a norm n in [2^26, 2^30).

    The correction is 2^16 (1 - m y0^2) - 1, from the interval's check value
    and the product of the bits of m below the index with y0^2.
    """
    if not N_FLOOR <= n < 4 * N_ONE:
        raise ValueError(f"norm {n} outside [2^26, 2^30)")
    shift = 1 if n < N_ONE else 0
    mantissa = n << (2 * shift)
    m = mantissa >> 13
    y, square, check = _TABLE[seed_index(mantissa)]
    below_index = m & ((1 << (9 + (m >> 16))) - 1)
    correction = check - ((below_index * square) >> 10)
    return shift, mantissa, y, correction


def normalize(parts):
    """Scale the four saturated parts by 1/sqrt(n), Q1.14 in and out."""
    parts, _ = prescale(parts)
    shift, _, y, correction = normalize_terms(norm_square(parts))
    result = []
    for part in parts:
        scaled = ((part << shift) * y) >> PRODUCT_SHIFT
        rounding = ROUNDING_NEGATIVE if scaled < 0 else ROUNDING_POSITIVE
        result.append((scaled * ((1 << 17) + correction) + rounding) >> SCALE_SHIFT)
    return result


def extrapolate(u, d, tq, entry_valid, stale, t_grant, drift_scale):
    age = age_of(tq, entry_valid, stale, t_grant)
    raw = []
    for u_part, d_part in zip(unpack_matrix(u), unpack_matrix(d)):
        raw.append(saturate(u_part + drift_delta(d_part, age, drift_scale), PART_LIMIT))
    return {"age": age, "u_raw": pack_matrix(raw), "u_ext": pack_matrix(normalize(raw))}


def invalid_context(t_grant, drift_scale):
    """Context of an invalid entry, as the extrapolator produces it."""
    return extrapolate(IDENTITY_U, 0, 0, False, False, t_grant, drift_scale)
