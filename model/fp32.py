#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 arithmetic of the refit and Kalman units
# ----------------------------------------------------------------------------

import random
import sys
from fractions import Fraction

from tables import RECIP_SEED

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
NEG_ONE = 0xBF800000
TWO = 0x40000000
SMALLEST_NORMAL = 0x00800000


# ----------------------------------------------------------------------------
# Field access
# ----------------------------------------------------------------------------

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    return exponent_of(x) == 0


def neg(x):
    return (x ^ SIGN) & MASK32


def ftz(x):
    x &= MASK32
    if exponent_of(x) == 0:
        return x & SIGN
    return x


def significand(x):
    # value of a normal number is significand * 2^(exponent - 150)
    return (1 << 23) | fraction_of(x)


# ----------------------------------------------------------------------------
# Rounding of an exact value
# ----------------------------------------------------------------------------

def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent (magnitude > 0) to FP32.

    Rounding is to 24 bits with an unbounded exponent first; a rounded result
    below 2^-126 is then flushed to a zero of the result's sign.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == (1 << 24):
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return POS_INF | (sign << 31)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Fused multiply-add and derived operations
# ----------------------------------------------------------------------------

def fma(a, b, c):
    a = ftz(a)
    b = ftz(b)
    c = ftz(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    product_sign = sign_of(a) ^ sign_of(b)
    c_sign = sign_of(c)

    # infinities
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return NAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and c_sign != product_sign:
            return NAN
        return POS_INF | (product_sign << 31)
    if is_inf(c):
        return c

    # zeros
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return (product_sign & c_sign) << 31
    if product_zero:
        return c

    # exact sum
    product = significand(a) * significand(b)
    product_exponent = exponent_of(a) + exponent_of(b) - 300
    if is_zero(c):
        return round_pack(product_sign, product, product_exponent)
    c_exponent = exponent_of(c) - 150
    base = min(product_exponent, c_exponent)
    total = (product << (product_exponent - base)) * (-1 if product_sign else 1)
    total += (significand(c) << (c_exponent - base)) * (-1 if c_sign else 1)
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, POS_ZERO)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, neg(c))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def to_fraction(x):
    """Exact value of a finite FP32 after flushing (None for NaN and inf)."""
    x = ftz(x)
    if is_nan(x) or is_inf(x):
        return None
    if is_zero(x):
        return Fraction(0)
    value = Fraction(significand(x)) * Fraction(2) ** (exponent_of(x) - 150)
    return -value if sign_of(x) else value


def greater(a, b):
    a = ftz(a)
    b = ftz(b)
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) > order_key(b)


def greater_equal(a, b):
    a = ftz(a)
    b = ftz(b)
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) >= order_key(b)


def order_key(x):
    # both zeros compare equal
    if is_zero(x):
        return 0
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


# ----------------------------------------------------------------------------
# Reciprocal: table seed and three Newton steps
# ----------------------------------------------------------------------------

def recip_seed(a):
    a = ftz(a)
    sign = sign_of(a) << 31
    exponent = exponent_of(a)
    if is_nan(a):
        return NAN
    if exponent == 0:
        return POS_INF | sign
    if exponent == 255:
        return sign
    seed_exponent = 253 - exponent
    if seed_exponent < 1:
        return sign
    seed = RECIP_SEED[fraction_of(a) >> 19]
    return sign | (seed_exponent << 23) | fraction_of(seed)


def recip(a):
    x = recip_seed(a)
    minus_a = neg(ftz(a))
    for _ in range(3):
        t = fma(minus_a, x, ONE)
        x = fma(x, t, x)
    return x


# ----------------------------------------------------------------------------
# Integral rounding and conversions
# ----------------------------------------------------------------------------

def from_int(value):
    """Exact integer to FP32, round to nearest even."""
    if value == 0:
        return POS_ZERO
    return round_pack(1 if value < 0 else 0, abs(value), 0)


def round_integral(x, mode):
    x = ftz(x)
    if is_nan(x):
        return NAN
    if is_inf(x) or is_zero(x):
        return x
    exponent = exponent_of(x) - 150
    if exponent >= 0:
        return x
    sign = sign_of(x)
    magnitude = significand(x)
    shift = min(-exponent, 26)
    whole = magnitude >> shift
    rest = magnitude - (whole << shift)
    half = 1 << (shift - 1)
    if mode == "even":
        if rest > half or (rest == half and (whole & 1)):
            whole += 1
    elif mode == "floor":
        if sign and rest:
            whole += 1
    if whole == 0:
        return sign << 31
    return round_pack(sign, whole, 0)


def rint(x):
    return round_integral(x, "even")


def floor(x):
    return round_integral(x, "floor")


def to_int(x, bits):
    """Integer value of an FP32 modulo 2^bits (truncated); NaN and inf give 0."""
    x = ftz(x)
    if is_nan(x) or is_inf(x) or is_zero(x):
        return 0
    exponent = exponent_of(x) - 150
    magnitude = significand(x)
    if exponent >= 0:
        magnitude <<= exponent
    else:
        magnitude >>= -exponent
    value = -magnitude if sign_of(x) else magnitude
    return value % (1 << bits)


def int16(x):
    return to_int(x, 16)


def int32(x):
    return to_int(x, 32)


def cvt40(value):
    """40-bit signed correlation times 2^-32, round to nearest even."""
    value &= (1 << 40) - 1
    if value >> 39:
        value -= 1 << 40
    if value == 0:
        return POS_ZERO
    return round_pack(1 if value < 0 else 0, abs(value), -32)


def to_q15(x):
    """sat16(rint_even(x * 2^15)); NaN gives 0, infinities saturate."""
    x = ftz(x)
    if is_nan(x):
        return 0
    if is_inf(x):
        return -32768 if sign_of(x) else 32767
    if is_zero(x):
        return 0
    exponent = exponent_of(x) - 150 + 15
    if exponent >= 0:
        whole = significand(x) << min(exponent, 40)
    else:
        whole = to_int(rint(round_pack(0, significand(x), exponent)), 64)
    if sign_of(x):
        whole = -whole
    return max(-32768, min(32767, whole))


# ----------------------------------------------------------------------------
# Independent reference by rational arithmetic
# ----------------------------------------------------------------------------

def from_fraction(value, sign_if_zero=0):
    """Round an exact rational to FP32 with the unit's flush rule."""
    if value == 0:
        return sign_if_zero << 31
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    scaled = value / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and (whole & 1)):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return POS_INF | (sign << 31)
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def fma_reference(a, b, c):
    """fma by Fraction arithmetic, for checking only."""
    a = ftz(a)
    b = ftz(b)
    c = ftz(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    values = [to_fraction(v) for v in (a, b, c)]
    product_sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if values[0] == 0 or values[1] == 0:
            return NAN
        if is_inf(c) and sign_of(c) != product_sign:
            return NAN
        return POS_INF | (product_sign << 31)
    if is_inf(c):
        return c
    exact = values[0] * values[1] + values[2]
    if exact == 0:
        product_zero = values[0] == 0 or values[1] == 0
        if product_zero and values[2] == 0:
            return (product_sign & sign_of(c)) << 31
        return POS_ZERO
    return from_fraction(exact)


# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

SPECIALS = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x40000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F7FFFFF, 0x33800000,
    0x34000000, 0x3F800001, 0x4B800000, 0x4B000001,
]


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def corner_vector(rng):
    kind = rng.randrange(9)
    if kind == 0:
        return rng.choice(SPECIALS), rng.choice(SPECIALS), rng.choice(SPECIALS)
    if kind == 1:
        return random_normal(rng), rng.choice(SPECIALS), random_normal(rng)
    if kind == 2:
        # product near 2^-126
        a = random_normal(rng, 60, 70)
        b = (rng.getrandbits(1) << 31) | ((128 - exponent_of(a) + rng.randint(-1, 1)) << 23) | rng.getrandbits(23)
        c = rng.choice([POS_ZERO, NEG_ZERO, random_normal(rng, 1, 3)])
        return a, b, c
    if kind == 3:
        # overflow
        return random_normal(rng, 190, 254), random_normal(rng, 190, 254), random_normal(rng)
    if kind == 4:
        # cancellation: c close to -a*b
        a = random_normal(rng, 100, 150)
        b = random_normal(rng, 100, 150)
        c = neg(mul(a, b))
        c = (c + rng.randint(-3, 3)) & MASK32
        return a, b, c
    if kind == 5:
        # ties: small integers whose sum needs 25 bits
        a = from_int(rng.randint(1, 1 << 12) * rng.choice([1, -1]))
        b = from_int(rng.randint(1, 1 << 12))
        c = from_int(((1 << 24) + rng.randint(0, 8)) * rng.choice([1, -1]))
        return a, b, c
    if kind == 6:
        # subnormal inputs
        sub_value = rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        slots = [random_normal(rng), random_normal(rng), random_normal(rng)]
        slots[rng.randrange(3)] = sub_value
        return tuple(slots)
    if kind == 7:
        # exact zero sums and signed zeros
        a = random_normal(rng, 110, 140)
        return a, ONE, neg(a)
    # integer product against c of the other sign
    a = from_int(rng.randint(1, 4095))
    b = from_int(rng.randint(1, 4095))
    return a, b, neg(from_int(to_int(mul(a, b), 32) | 1))


def random_vector(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return random_normal(rng), random_normal(rng), random_normal(rng)
    if kind == 1:
        return random_normal(rng, 100, 154), random_normal(rng, 100, 154), random_normal(rng, 100, 154)
    a = random_normal(rng, 110, 140)
    b = random_normal(rng, 110, 140)
    return a, b, random_normal(rng, exponent_of(a) + exponent_of(b) - 127 - 30,
                               exponent_of(a) + exponent_of(b) - 127 + 5)


def write_vectors(count, seed, path):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for index in range(count):
            if index % 2 == 0:
                a, b, c = corner_vector(rng)
            else:
                a, b, c = random_vector(rng)
            out.write("%08x %08x %08x %08x\n" % (a, b, c, fma(a, b, c)))


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def self_check(count=20000, seed=1):
    import numpy
    rng = random.Random(seed)
    failures = 0

    # against the rational reference
    for index in range(count):
        a, b, c = corner_vector(rng) if index & 1 else random_vector(rng)
        if fma(a, b, c) != fma_reference(a, b, c):
            failures += 1
            print("fma %08x %08x %08x: %08x, reference %08x" % (a, b, c, fma(a, b, c), fma_reference(a, b, c)))

    # against numpy where float32 is exact
    for _ in range(count // 4):
        x = rng.randint(-4095, 4095)
        y = rng.randint(-4095, 4095)
        z = rng.randint(-(1 << 23), 1 << 23)
        expect = int((numpy.float32(x) * numpy.float32(y) + numpy.float32(z)).view(numpy.uint32))
        got = fma(from_int(x), from_int(y), from_int(z))
        if got != expect:
            failures += 1
            print("numpy %d*%d+%d: %08x, numpy %08x" % (x, y, z, got, expect))

    # reciprocal against the rational value
    worst = 0
    for _ in range(count // 4):
        a = random_normal(rng, 2, 250)
        exact = 1 / to_fraction(a)
        error = abs((to_fraction(recip(a)) - exact) / exact)
        worst = max(worst, error)
    if worst > Fraction(1, 1 << 22):
        failures += 1
        print("recip relative error %g" % float(worst))

    print("fp32 self-check: %d failures, recip worst %.3g" % (failures, float(worst)))
    return failures


def main(argv):
    if len(argv) == 5 and argv[1] == "vectors":
        write_vectors(int(argv[2]), int(argv[3]), argv[4])
        return 0
    if len(argv) == 2 and argv[1] == "selfcheck":
        return 1 if self_check() else 0
    print("usage: fp32.py vectors N SEED OUT | fp32.py selfcheck", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
