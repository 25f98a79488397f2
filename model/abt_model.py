#!/usr/bin/env python3
"""Bit-exact reference model of the abt lane arithmetic.

Every value is a Python int holding an IEEE 754 bit pattern. The FP32 and
BF16 steps are computed exactly on integers and rounded once, so they do not
depend on the hardware algorithm. The exp2 unit is modelled at the level of
its fixed-point datapath, and the same code generates its coefficient table.

Usage:
    abt_model.py table [FILE]      write the exp2 table module (rtl/abt_exp2_table.sv)
    abt_model.py error             exhaustive error of exp2 against exact 2^x
    abt_model.py vectors FILE      write lane test vectors
    abt_model.py lane S DP L D KEEP
    abt_model.py beat L D KEEP_BITS KEEP_ALL S0 DP0 S1 DP1 ...
    abt_model.py keep LANES COL W0 ... W15
    abt_model.py keep-check          the word rule of the keep bits against the column rule
"""

import functools
import os
import random
import sys

import numpy as np

# Formats
FP32_SIGN = 0x80000000
FP32_INF = 0x7F800000
FP32_NAN = 0x7FC00000
FP32_FRAC_MASK = 0x7FFFFF
BF16_NAN = 0x7FC0
BF16_INF = 0x7F80

# exp2 datapath
INDEX_BITS = 6
T_BITS = 17
SQUARE_T_BITS = 13
SQUARE_DROP = 10
GUARD_BITS = 5
Y_FRACTION_BITS = 23 + GUARD_BITS
C1_FRACTION_BITS = 19
C2_FRACTION_BITS = 14
C1_WIDTH = 20
C2_WIDTH = 13
SQUARE_FRACTION_BITS = 2 * (23 - (T_BITS - SQUARE_T_BITS)) - SQUARE_DROP
SUM_FRACTION_BITS = C1_FRACTION_BITS + 23
QUADRATIC_ALIGN = SUM_FRACTION_BITS - C2_FRACTION_BITS - SQUARE_FRACTION_BITS
SUM_SHIFT = SUM_FRACTION_BITS - Y_FRACTION_BITS
SEGMENTS = 1 << INDEX_BITS

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# FP32 fields

def fp32_sign(a):
    return (a >> 31) & 1


def fp32_exponent(a):
    return (a >> 23) & 0xFF


def fp32_is_nan(a):
    return fp32_exponent(a) == 0xFF and (a & FP32_FRAC_MASK) != 0


def fp32_is_inf(a):
    return (a & 0x7FFFFFFF) == FP32_INF


def flush32(a):
    """Denormal to zero of the same sign."""
    if fp32_exponent(a) == 0:
        return a & FP32_SIGN
    return a


def fp32_is_zero(a):
    return fp32_exponent(a) == 0


def fp32_scaled(a):
    """Signed value of a finite, flushed FP32 in units of 2^-149."""
    exponent = fp32_exponent(a)
    if exponent == 0:
        return 0
    magnitude = (0x800000 | (a & FP32_FRAC_MASK)) << (exponent - 1)
    return -magnitude if fp32_sign(a) else magnitude


def round_to_bits(magnitude, bits):
    """Round a positive int to `bits` significant bits, nearest even.

    Returns (q, shift) with the rounded value q * 2^shift and q below 2^bits.
    """
    length = magnitude.bit_length()
    if length <= bits:
        return magnitude, 0
    shift = length - bits
    q = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (q & 1)):
        q += 1
    if q >> bits:
        q >>= 1
        shift += 1
    return q, shift


# FP32 subtract

def fp32_sub(a, b):
    a = flush32(a)
    b = flush32(b)
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return FP32_NAN if fp32_sign(a) == fp32_sign(b) else a
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b ^ FP32_SIGN

    difference = fp32_scaled(a) - fp32_scaled(b)
    if difference == 0:
        return 0
    sign = FP32_SIGN if difference < 0 else 0
    magnitude = abs(difference)

    # Below 2^-126 the exact difference has fewer than 24 bits, so it is exact and flushed.
    if magnitude < (1 << 23):
        return sign
    q, shift = round_to_bits(magnitude, 24)
    biased = shift + 1
    if biased >= 0xFF:
        return sign | FP32_INF
    return sign | (biased << 23) | (q & FP32_FRAC_MASK)


# exp2 coefficient table

def _square_term(t):
    high = t >> (T_BITS - SQUARE_T_BITS)
    return (high * high) >> SQUARE_DROP


def _best_c0(partial, target):
    """c0 with the least largest error of (c0 + partial) >> GUARD_BITS against target.

    The residual is binned by the phase of c0 + partial in the guard bits, so
    every c0 over two periods around the centre is tried at once.
    """
    period = 1 << GUARD_BITS
    residual = partial - target
    base = int(np.floor(-(residual.max() + residual.min()) / 2)) - period // 2
    phase = (base + partial) & (period - 1)
    high = np.full(period, -np.inf)
    low = np.full(period, np.inf)
    np.maximum.at(high, phase, residual)
    np.minimum.at(low, phase, residual)
    used = np.isfinite(high)
    step = np.arange(2 * period)[:, None]
    wrapped = (np.arange(period)[None, :] + step) & (period - 1)
    upper = np.where(used, base + step - wrapped + high, -np.inf).max(1)
    lower = np.where(used, base + step - wrapped + low, np.inf).min(1)
    error = np.maximum(upper, -lower) / period
    best = int(error.argmin())
    return base + best, float(error[best])


def _fit_segment(index, t, square):
    target = np.exp2(index / SEGMENTS + t / 2.0**23) * 2.0**Y_FRACTION_BITS

    # Minimax in real coefficients (Lawson iteration on every 16th point)
    basis = np.stack([np.ones(len(t)), t * 2.0**(Y_FRACTION_BITS - 23), square.astype(np.float64)], 1)[::16]
    sample = target[::16]
    weight = np.full(len(sample), 1.0 / len(sample))
    for _ in range(50):
        weighted = basis * weight[:, None]
        coefficients = np.linalg.solve(weighted.T @ basis, weighted.T @ sample)
        weight = weight * np.abs(sample - basis @ coefficients)
        weight = weight / weight.sum()
    c1_center = int(np.floor(coefficients[1] * 2.0**(Y_FRACTION_BITS - 23 + SUM_SHIFT) + 0.5))
    c2_center = int(np.floor(coefficients[2] * 2.0**(SUM_SHIFT - QUADRATIC_ALIGN) + 0.5))

    # Integer coefficients around the real ones, each with its best c0. Truncating the
    # products first gives the same m as the single truncation, since c0 * 2^14 has no
    # bits below 2^-28.
    best = None
    for c1_step in range(-2, 3):
        for c2_step in range(-2, 3):
            c1 = c1_center + c1_step
            c2 = c2_center + c2_step
            partial = (c1 * t + ((c2 * square) << QUADRATIC_ALIGN)) >> SUM_SHIFT
            c0, error = _best_c0(partial, target)
            key = (error, abs(c1_step) + abs(c2_step))
            if best is None or key < best[0]:
                best = (key, (c0, c1, c2))
    return best[1]


def _fit_table():
    """Integer (c0, c1, c2) per segment, with the least largest error of 1.m."""
    t = np.arange(1 << T_BITS, dtype=np.int64)
    square = _square_term(t)
    return [_fit_segment(index, t, square) for index in range(SEGMENTS)]


@functools.lru_cache(maxsize=1)
def exp2_table():
    """List of (c0, c1, c2) per segment; c0 includes its leading one (units 2^-28)."""
    table = _fit_table()
    for c0, c1, c2 in table:
        if not (1 << Y_FRACTION_BITS) <= c0 < (2 << Y_FRACTION_BITS):
            raise ValueError("c0 out of range")
        if not (0 <= c1 < (1 << C1_WIDTH) and 0 <= c2 < (1 << C2_WIDTH)):
            raise ValueError("coefficient wider than its field")
    return table


# exp2 unit

def exp2_sum(f):
    """Exact sum c0 * 2^14 + c1 * t + c2 * t^2 for fraction f, in units of 2^-42."""
    c0, c1, c2 = exp2_table()[f >> T_BITS]
    t = f & ((1 << T_BITS) - 1)
    high = t >> (T_BITS - SQUARE_T_BITS)
    square = (high * high) >> SQUARE_DROP
    return (c0 << SUM_SHIFT) + c1 * t + ((c2 * square) << QUADRATIC_ALIGN)


def exp2_fraction(f):
    """m of 1.m = 2^(f / 2^23), the sum truncated once."""
    total = exp2_sum(f)
    if not (1 << SUM_FRACTION_BITS) <= total < (2 << SUM_FRACTION_BITS):
        raise ValueError("1.m out of range")
    return (total >> (SUM_FRACTION_BITS - 23)) & FP32_FRAC_MASK


def fp32_to_fixed(x):
    """trunc(x * 2^23) as a signed int, for finite flushed x."""
    exponent = fp32_exponent(x)
    if exponent == 0:
        return 0
    significand = 0x800000 | (x & FP32_FRAC_MASK)
    if exponent >= 127:
        magnitude = significand << (exponent - 127)
    else:
        magnitude = significand >> (127 - exponent)
    return -magnitude if fp32_sign(x) else magnitude


def exp2_fp32(x):
    x = flush32(x)
    if fp32_is_nan(x):
        return FP32_NAN
    if not fp32_sign(x) and fp32_exponent(x) >= 134:
        return FP32_INF
    if fp32_sign(x) and -fp32_scaled(x) > (126 << 149):
        return 0
    fixed = fp32_to_fixed(x)
    n = fixed >> 23
    f = fixed & FP32_FRAC_MASK
    return ((n + 127) << 23) | exp2_fraction(f)


# Product rounded to BF16

def mul_bf16(a, b):
    a = flush32(a)
    b = flush32(b)
    sign = (fp32_sign(a) ^ fp32_sign(b)) << 15
    if fp32_is_nan(a) or fp32_is_nan(b):
        return BF16_NAN
    if fp32_is_inf(a) or fp32_is_inf(b):
        if fp32_is_zero(a) or fp32_is_zero(b):
            return BF16_NAN
        return sign | BF16_INF
    if fp32_is_zero(a) or fp32_is_zero(b):
        return sign

    significand_a = 0x800000 | (a & FP32_FRAC_MASK)
    significand_b = 0x800000 | (b & FP32_FRAC_MASK)
    q, shift = round_to_bits(significand_a * significand_b, 8)
    # value = q * 2^(shift + ea - 150 + eb - 150), q in [2^7, 2^8)
    exponent = shift + fp32_exponent(a) + fp32_exponent(b) - 300 + 7
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | BF16_INF
    return sign | ((exponent + 127) << 7) | (q & 0x7F)


# Lane

def lane_u(dp, d, keep):
    if keep:
        return fp32_sub(dp, d)
    return flush32(d) ^ FP32_SIGN


def lane(s, dp, l, d, keep):
    """dS as a BF16 bit pattern."""
    p = exp2_fp32(fp32_sub(s, l))
    return mul_bf16(p, lane_u(dp, d, keep))


# Beat

def beat(s, dp, l, d, keep_bits, keep_all=False):
    """dS of every lane of one beat, lane i kept when bit i of keep_bits is 1.

    With keep_all (CONTROL[1] as the core sees it) every lane is computed as
    kept, whatever its mask bit.
    """
    return [lane(s_lane, dp_lane, l, d, 1 if keep_all else (keep_bits >> i) & 1)
            for i, (s_lane, dp_lane) in enumerate(zip(s, dp))]


# Keep bits

def beat_keep(row_words, col, lanes=32):
    """Keep bits of a beat at column offset col, lane i in bit i.

    row_words holds the 16 mask words of the beat's row. Lane i covers column
    (col + i) mod 1024 of that row, so at 24 lanes the beat at offset 1008
    takes columns 0 to 7 of its own row in lanes 16 to 23.
    """
    bits = 0
    for i in range(lanes):
        column = (col + i) % 1024
        bits |= ((row_words[column // 64] >> (column % 64)) & 1) << i
    return bits


def beat_keep_by_words(row_words, col, lanes=32):
    """The same bits as the block reads them: word w0, and w1 after it when c[5:0] > 64 - lanes."""
    first = (col >> 6) & 15
    pair = row_words[first]
    if col & 63 > 64 - lanes:
        pair |= row_words[(first + 1) % 16] << 64
    return (pair >> (col & 63)) & ((1 << lanes) - 1)


def keep_check(seed=1, rows=64):
    rng = random.Random(seed)
    for lanes in (24, 26, 28, 30, 32):
        for _ in range(rows):
            row_words = [rng.getrandbits(64) for _ in range(16)]
            for col in range(1024):
                if beat_keep(row_words, col, lanes) != beat_keep_by_words(row_words, col, lanes):
                    print("keep bits differ at %d lanes, offset %d" % (lanes, col))
                    return False
    print("keep bits by words equal keep bits by columns at every offset for 24 to 32 lanes")
    return True


# Table module

def write_table(path):
    table = exp2_table()
    fraction_width = Y_FRACTION_BITS
    lines = [
        "// Generated by model/abt_model.py table. Do not edit.",
        "module abt_exp2_table (",
        "  input  logic [%d:0] index," % (INDEX_BITS - 1),
        "  output logic [%d:0] c0," % (fraction_width - 1),
        "  output logic [%d:0] c1," % (C1_WIDTH - 1),
        "  output logic [%d:0] c2" % (C2_WIDTH - 1),
        ");",
        "",
        "  // c0 is the fraction of 1.c0 in units of 2^-%d, c1 has %d and c2 %d fraction bits"
        % (Y_FRACTION_BITS, C1_FRACTION_BITS, C2_FRACTION_BITS),
        "  always_comb begin",
        "    case (index)",
    ]
    for index, (c0, c1, c2) in enumerate(table):
        lines.append("      %d'd%d: begin c0 = %d'h%07x; c1 = %d'h%06x; c2 = %d'h%04x; end"
                     % (INDEX_BITS, index, fraction_width, c0 - (1 << fraction_width),
                        C1_WIDTH, c1, C2_WIDTH, c2))
    lines += [
        "      default: begin c0 = '0; c1 = '0; c2 = '0; end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Error figures

def exp2_sum_array(f):
    table = np.array(exp2_table(), dtype=np.int64)
    index = f >> T_BITS
    t = f & ((1 << T_BITS) - 1)
    square = _square_term(t)
    return (table[index, 0] << SUM_SHIFT) + table[index, 1] * t + ((table[index, 2] * square) << QUADRATIC_ALIGN)


def exp2_fraction_array(f):
    return (exp2_sum_array(f) >> (SUM_FRACTION_BITS - 23)) & FP32_FRAC_MASK


def _ulp(value):
    exponent = np.frexp(value)[1]
    return np.ldexp(1.0, exponent - 24)


def report_error():
    f = np.arange(1 << 23, dtype=np.int64)
    total = exp2_sum_array(f)
    low = int(total.min())
    high = int(total.max())
    in_range = low >= (1 << SUM_FRACTION_BITS) and high < (2 << SUM_FRACTION_BITS)
    significand = 1.0 + exp2_fraction_array(f) / 2.0**23
    exact = np.exp2(f / 2.0**23)
    table_error = np.abs(significand - exact) * 2.0**23
    worst = int(table_error.argmax())

    print("exp2 table: %d segments, c0 %d, c1 %d, c2 %d bits; t^2 from t[16:%d], dropped %d bits"
          % (SEGMENTS, Y_FRACTION_BITS, C1_WIDTH, C2_WIDTH, T_BITS - SQUARE_T_BITS, SQUARE_DROP))
    print("sum over all 2^23 fractions: 0x%011x to 0x%011x (units 2^-%d), %s"
          % (low, high, SUM_FRACTION_BITS, "1.m inside [1, 2)" if in_range else "1.m OUT OF RANGE"))
    print("max error of 1.m against 2^f over all 2^23 fractions: %.4f ulp (f = 0x%06x), "
          "which holds for every x that is a multiple of 2^-23, so for every |x| >= 1"
          % (table_error[worst], worst))
    print("mean error: %.4f ulp" % table_error.mean())

    # For |x| < 1 the truncation to 23 fraction bits adds up to 2^-23 in x. The error
    # is largest at the ends of the interval of x that maps to each fixed-point value.
    fixed = np.arange(-(1 << 23), 1 << 23, dtype=np.int64)
    n = fixed >> 23
    fraction = fixed & FP32_FRAC_MASK
    result = np.ldexp(1.0 + exp2_fraction_array(fraction) / 2.0**23, n)
    magnitude_end = np.nextafter(((np.abs(fixed) + 1) / 2.0**23).astype(np.float32), np.float32(0))
    far = np.where(fixed >= 0, magnitude_end.astype(np.float64), -magnitude_end.astype(np.float64))
    near = fixed / 2.0**23
    worst_error = float(table_error[worst])
    worst_x = "x = 1 + 0x%06x / 2^23" % worst
    for x in (near, far):
        exact = np.exp2(x)
        error = np.abs(result - exact) / _ulp(exact)
        position = int(error.argmax())
        if error[position] > worst_error:
            worst_error = float(error[position])
            worst_x = "x = %.9g" % x[position]
    print("max error of P' against exact 2^x for every FP32 x in [-126, 128): %.4f ulp (%s)"
          % (worst_error, worst_x))
    return in_range


# Test vectors

def _fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def _float_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def _random_normal(rng, low_exponent, high_exponent):
    return _fp32(rng.getrandbits(1), rng.randint(low_exponent, high_exponent), rng.getrandbits(23))


def _special_values(rng):
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000001,
              0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
              0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x00800001, 0x3F800000,
              0xBF800000, 0x42FC0000, 0xC2FC0000, 0x43000000, 0xC3000000, 0x33800000, 0xB3800000]
    values += [_fp32(rng.getrandbits(1), 0, rng.getrandbits(23)) for _ in range(4)]
    return values


def _ties_sub(rng, count):
    """Pairs (a, b) whose exact difference lies halfway between two FP32 values."""
    found = []
    while len(found) < count:
        exponent = rng.randint(30, 220)
        distance = rng.randint(1, 25)
        a = _fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))
        b = _fp32(rng.getrandbits(1), exponent - distance, rng.getrandbits(23))
        if rng.getrandbits(1):
            a, b = b, a
        difference = abs(fp32_scaled(a) - fp32_scaled(b))
        length = difference.bit_length()
        if length > 24:
            shift = length - 24
            if difference & ((1 << shift) - 1) == 1 << (shift - 1):
                found.append((a, b))
    return found


def _exact_significands():
    """Fractions f at which 1.m has at most five significant bits, for product ties."""
    f = np.arange(1 << 23, dtype=np.int64)
    m = exp2_fraction_array(f)
    hits = np.nonzero((m & ((1 << 19) - 1)) == 0)[0]
    return [int(value) for value in hits]


def _bf16_round_fraction(m):
    """1.m (23-bit m) rounded to seven fraction bits, nearest even, as an int."""
    kept = m >> 16
    remainder = m & 0xFFFF
    return kept + ((remainder > 0x8000) | ((remainder == 0x8000) & (kept & 1)))


def _sensitive_cases(rng):
    cases = []
    one = (0x3FC00000, 0x3F000000, 1)

    # exp2: 1.m next to a BF16 rounding point, times u = 1
    f = np.arange(1 << 23, dtype=np.int64)
    m = exp2_fraction_array(f)
    rounded = _bf16_round_fraction(m)
    close = np.nonzero((rounded != _bf16_round_fraction(m + 1)) | (rounded != _bf16_round_fraction(np.maximum(m - 1, 0))))[0]
    for fraction in [int(value) for value in close]:
        x = x_from_fixed((rng.choice([0, 0, -1, 3, -60, 100]) << 23) + fraction)
        if x is not None:
            cases.append((x, 0x00000000) + one)

    # x = S - L' halfway between two FP32 values whose P' round apart in BF16
    step = 64
    grid = np.arange(0, 1 << 23, step, dtype=np.int64)
    m = exp2_fraction_array(grid)
    apart = np.nonzero(_bf16_round_fraction(m[:-1]) != _bf16_round_fraction(m[1:]))[0]
    for position in rng.sample([int(value) for value in apart], min(150, len(apart))):
        base = x_from_fixed((rng.randint(64, 126) << 23) + int(grid[position]))
        # L' = -2^-18 is half an ulp of x; the others fall just above and just below it
        half = 0x36800000
        cases.append((base, half | FP32_SIGN) + one)
        cases.append((base, (half + rng.randint(1, 0x7FFFFF)) | FP32_SIGN) + one)
        cases.append((base, (half - rng.randint(1, 0x7FFFFF)) | FP32_SIGN) + one)

    # u = dP - D' halfway between two FP32 values that round apart in BF16, times P' = 1
    for _ in range(200):
        exponent = rng.randint(100, 150)
        upper = rng.getrandbits(6) << 17
        for fraction in (upper | 0x1_7FFF, upper | 0x0_8000):
            dp = _fp32(rng.getrandbits(1), exponent, fraction)
            d = _fp32(fp32_sign(dp) ^ 1, exponent - 24, 0)
            s = _random_normal(rng, 110, 140)
            cases.append((s, s, dp, d, 1))
    return cases


def make_vectors(path, seed=1, random_count=6000):
    rng = random.Random(seed)
    vectors = []

    def add(s, dp, l, d, keep):
        vectors.append((s, dp, l, d, keep))

    # Realistic operands
    for _ in range(random_count):
        x = rng.uniform(-140.0, 140.0) if rng.random() < 0.8 else rng.uniform(-2.0, 2.0)
        l = _random_normal(rng, 100, 140)
        s = fp32_sub_float(x, l)
        add(s, _random_normal(rng, 100, 150), l, _random_normal(rng, 100, 150), rng.getrandbits(1))

    # Raw bit patterns and wide exponents
    for _ in range(2000):
        add(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(1))
    for _ in range(1500):
        add(_random_normal(rng, 1, 254), _random_normal(rng, 1, 254), _random_normal(rng, 1, 254),
            _random_normal(rng, 1, 254), rng.getrandbits(1))

    # Special operand values on every input
    specials = _special_values(rng)
    for value in specials:
        for other in (0x3F800000, 0xC0400000, 0x3E000000):
            for keep in (0, 1):
                add(value, other, 0x3F000000, 0x3D800000, keep)
                add(0x3F000000, value, other, 0x3D800000, keep)
                add(other, 0x3D800000, value, 0x3F000000, keep)
                add(0x3F000000, other, 0x3D800000, value, keep)
    for a in (FP32_INF, FP32_INF | FP32_SIGN):
        for b in (FP32_INF, FP32_INF | FP32_SIGN):
            for keep in (0, 1):
                add(a, 0x3F800000, b, 0x3F000000, keep)
                add(0x3F800000, a, 0x3F800000, b, keep)
    for _ in range(1200):
        pick = [rng.choice(specials) if rng.random() < 0.5 else _random_normal(rng, 110, 140) for _ in range(4)]
        add(pick[0], pick[1], pick[2], pick[3], rng.getrandbits(1))

    # Cancellation in both subtracts
    for _ in range(600):
        a = _random_normal(rng, 100, 150)
        b = (a ^ rng.getrandbits(rng.randint(1, 24))) & 0xFFFFFFFF
        b = (b & 0x807FFFFF) | (a & 0x7F800000)
        if rng.getrandbits(1):
            b = (b & 0x7FFFFFFF) | (a & FP32_SIGN)
        add(a, b, b, a, 1)
        add(b, a, a, b, rng.getrandbits(1))

    # Subtract ties, overflow and underflow
    for a, b in _ties_sub(rng, 300):
        add(a, a, b, b, 1)
    for _ in range(150):
        add(_fp32(0, 254, rng.getrandbits(23)), _fp32(0, 254, rng.getrandbits(23)),
            _fp32(1, 254, rng.getrandbits(23)), _fp32(1, 254, rng.getrandbits(23)), 1)
        a = _fp32(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        b = (a & 0xFF800000) | rng.getrandbits(23)
        add(a, a, b, b, 1)

    # x around -126 and 128
    edges = [-126.0, 128.0, 127.0, -125.0, 1.0, -1.0, 2.0**-23, -2.0**-23, 2.0**-22, -2.0**-22]
    for edge in edges:
        base = _float_bits(edge)
        for step in range(-4, 5):
            x = (base + step) & 0xFFFFFFFF
            for l in (0x00000000, 0x3F800000, 0xC1200000):
                s = fp32_sub_float_bits(x, l)
                add(s, 0x3FC00000, l, 0x3F000000, 1)
                add(s, 0x3FC00000, l, 0x3F000000, 0)

    # Segment edges of the exp2 table
    for index in range(SEGMENTS):
        for t in (0, 1, 2, 0xF, 0x10, 0xFFFF, 0x1FFFE, 0x1FFFF, rng.getrandbits(17), rng.getrandbits(17)):
            f = (index << T_BITS) | t
            for n in (0, -1, -126, 127, rng.randint(-125, 126)):
                x = x_from_fixed((n << 23) + f)
                if x is None:
                    continue
                add(x, _random_normal(rng, 110, 140), 0x00000000, _random_normal(rng, 110, 140), 1)

    # Product ties: P' with few significant bits times a u that makes a 9-bit product
    for f in _exact_significands()[:48] + [0]:
        significand = (1 << 23) | exp2_fraction(f)
        odd = significand >> ((significand & -significand).bit_length() - 1)
        for _ in range(6):
            product = rng.randrange(257, 512, 2)
            while product % odd:
                product = rng.randrange(257, 512, 2)
            part = product // odd
            fraction = (part << (24 - part.bit_length())) & FP32_FRAC_MASK
            n = rng.randint(-30, 30)
            x = x_from_fixed((n << 23) + f)
            if x is None:
                continue
            u = _fp32(rng.getrandbits(1), rng.randint(100, 150), fraction)
            add(x, u, 0x00000000, 0x00000000, 1)
            add(x, u ^ 1, 0x00000000, 0x00000000, 1)

    # One FP32 ulp of an intermediate value decides the BF16 result
    for x, l, dp, d, keep in _sensitive_cases(rng):
        add(x, dp, l, d, keep)

    # Product underflow and overflow around the BF16 range
    for _ in range(400):
        n = rng.randint(-126, 127)
        x = x_from_fixed((n << 23) + rng.getrandbits(23))
        if x is None:
            continue
        target = rng.choice([-126, -127, 127, 128]) - n
        exponent = max(1, min(254, target + 127 + rng.randint(-1, 1)))
        u = _fp32(rng.getrandbits(1), exponent, rng.getrandbits(23) | (rng.getrandbits(1) * 0x7F8000))
        add(x, u, 0x00000000, 0x00000000, 1)

    with open(path, "w") as handle:
        for s, dp, l, d, keep in vectors:
            handle.write("%08x %08x %08x %08x %x %04x\n" % (s, dp, l, d, keep, lane(s, dp, l, d, keep)))
    return len(vectors)


def x_from_fixed(fixed):
    """FP32 equal to fixed * 2^-23, or None where it is not representable."""
    if fixed == 0:
        return 0
    sign = FP32_SIGN if fixed < 0 else 0
    magnitude = abs(fixed)
    length = magnitude.bit_length()
    if length > 24 and magnitude & ((1 << (length - 24)) - 1):
        return None
    value = float(magnitude) / 2.0**23
    bits = _float_bits(value)
    if fp32_exponent(bits) == 0:
        return None
    return sign | bits


def fp32_sub_float(x, l):
    """An S for which S - L' is close to x."""
    l_value = float(np.array(l, dtype=np.uint32).view(np.float32))
    return _float_bits(x + l_value)


def fp32_sub_float_bits(x, l):
    """An S with S - L' exactly x where that is representable."""
    x_value = float(np.array(x, dtype=np.uint32).view(np.float32))
    l_value = float(np.array(l, dtype=np.uint32).view(np.float32))
    return _float_bits(x_value + l_value)


def main(arguments):
    if not arguments:
        print(__doc__)
        return 2
    command = arguments[0]
    if command == "table":
        path = arguments[1] if len(arguments) > 1 else os.path.join(REPO, "rtl", "abt_exp2_table.sv")
        write_table(path)
        print("wrote %s" % path)
        return 0
    if command == "error":
        return 0 if report_error() else 1
    if command == "vectors":
        path = arguments[1] if len(arguments) > 1 else os.path.join(REPO, "tests", "cases", "lane_vectors.hex")
        count = make_vectors(path)
        print("wrote %d vectors to %s" % (count, path))
        return 0
    if command == "lane" and len(arguments) == 6:
        values = [int(word, 16) for word in arguments[1:]]
        print("%04x" % lane(*values))
        return 0
    if command == "beat" and len(arguments) >= 7 and len(arguments) % 2 == 1:
        l, d, keep_bits, keep_all = [int(word, 16) for word in arguments[1:5]]
        operands = [int(word, 16) for word in arguments[5:]]
        results = beat(operands[0::2], operands[1::2], l, d, keep_bits, keep_all != 0)
        print(" ".join("%04x" % value for value in results))
        return 0
    if command == "keep" and len(arguments) == 19:
        lanes, col = int(arguments[1]), int(arguments[2])
        row_words = [int(word, 16) for word in arguments[3:]]
        print("%0*x" % ((lanes + 3) // 4, beat_keep(row_words, col, lanes)))
        return 0
    if command == "keep-check":
        return 0 if keep_check() else 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
