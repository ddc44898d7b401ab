"""Binary32 arithmetic of the filter's fused multiply-add unit."""

from fractions import Fraction

NV = 1
OF = 2
UF = 4
NX = 8

ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000
INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
K770 = 0x3AAA392F

INT_MIN = -(1 << 31)
INT_MAX = (1 << 31) - 1


def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_inf(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_zero_operand(bits):
    """True for zeros and subnormals, which operands take as zero."""
    return exponent_of(bits) == 0


def neg(bits):
    return bits ^ 0x80000000


def finite_parts(bits):
    """Return (sign, significand, exponent) of a normal operand: value = (-1)^s * m * 2^e."""
    return sign_of(bits), fraction_of(bits) | 0x800000, exponent_of(bits) - 150


def to_fraction(bits):
    """Exact value of a finite binary32 word as an operand (subnormals as zero)."""
    if is_zero_operand(bits):
        return Fraction(0)
    if exponent_of(bits) == 0xFF:
        raise ValueError("not finite: %08x" % bits)
    sign, significand, exponent = finite_parts(bits)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def round_exact(sign, numerator, exponent):
    """Round (-1)^sign * numerator * 2^exponent (numerator > 0) to binary32.

    Rounding is to nearest even with an unbounded exponent. A rounded magnitude
    of 2^128 or more overflows to infinity, and one below 2^-126 is flushed to
    a zero of the same sign. Returns (bits, flags).
    """
    flags = 0
    shift = numerator.bit_length() - 24
    if shift > 0:
        kept = numerator >> shift
        remainder = numerator & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (kept & 1)):
            kept += 1
        if remainder:
            flags |= NX
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = numerator << -shift
    biased = exponent + shift + 23 + 127
    if biased >= 0xFF:
        return (sign << 31) | INF, flags | OF | NX
    if biased <= 0:
        return sign << 31, flags | UF | NX
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF), flags


def round_fraction(value):
    """Round an exact rational to binary32 (flags as for a rounded result)."""
    if value == 0:
        return ZERO, 0
    sign = 1 if value < 0 else 0
    value = abs(value)

    # Scale to an integer numerator with enough guard bits for rounding
    exponent = value.numerator.bit_length() - value.denominator.bit_length() - 60
    scaled = value / Fraction(2) ** exponent
    numerator = scaled.numerator // scaled.denominator
    sticky = scaled.numerator % scaled.denominator != 0
    numerator = (numerator << 1) | int(sticky)
    return round_exact(sign, numerator, exponent - 1)


def fma(a, b, c):
    """a*b + c, exact, rounded once. Returns (bits, flags)."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN, NV

    product_sign = sign_of(a) ^ sign_of(b)

    # Infinite product or addend
    if is_inf(a) or is_inf(b):
        if is_zero_operand(a) or is_zero_operand(b):
            return NAN, NV
        if is_inf(c) and sign_of(c) != product_sign:
            return NAN, NV
        return (product_sign << 31) | INF, 0
    if is_inf(c):
        return c, 0

    product_zero = is_zero_operand(a) or is_zero_operand(b)
    addend_zero = is_zero_operand(c)

    # Exact zero sums
    if product_zero and addend_zero:
        return (product_sign & sign_of(c)) << 31, 0
    if product_zero:
        return c, 0

    _, significand_a, exponent_a = finite_parts(a)
    _, significand_b, exponent_b = finite_parts(b)
    product = significand_a * significand_b
    product_exponent = exponent_a + exponent_b
    if addend_zero:
        return round_exact(product_sign, product, product_exponent)

    addend_sign, addend, addend_exponent = finite_parts(c)
    exponent = min(product_exponent, addend_exponent)
    total = (-product if product_sign else product) << (product_exponent - exponent)
    total += (-addend if addend_sign else addend) << (addend_exponent - exponent)
    if total == 0:
        return ZERO, 0
    return round_exact(1 if total < 0 else 0, abs(total), exponent)


def i2f(x, s):
    """Signed 32-bit integer x times 2^-s. Returns (bits, flags)."""
    x &= 0xFFFFFFFF
    if x & 0x80000000:
        x -= 1 << 32
    if x == 0:
        return ZERO, 0
    return round_exact(1 if x < 0 else 0, abs(x), -s)


def f2i(f, s):
    """f * 2^s rounded to an integer, ties to even, saturated. Returns (int, flags)."""
    if is_nan(f):
        return 0, NV
    if is_inf(f):
        return (INT_MIN if sign_of(f) else INT_MAX), NV
    if is_zero_operand(f):
        return 0, 0

    sign, significand, exponent = finite_parts(f)
    exponent += s
    flags = 0
    if exponent >= 0:
        magnitude = significand << exponent
    else:
        shift = -exponent
        magnitude = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (magnitude & 1)):
            magnitude += 1
        if remainder:
            flags |= NX
    value = -magnitude if sign else magnitude
    if value > INT_MAX:
        return INT_MAX, NV
    if value < INT_MIN:
        return INT_MIN, NV
    return value, flags


def seed_table():
    table = []
    for index in range(128):
        exact = (Fraction(2) / (1 + Fraction(2 * index + 1, 256)) - 1) * 256 + Fraction(1, 2)
        table.append(exact.numerator // exact.denominator)
    return table


SEED_TABLE = seed_table()


def seed(s):
    """Reciprocal seed of a valid innovation variance S (no flags)."""
    exponent = exponent_of(s)
    index = (fraction_of(s) >> 16) & 0x7F
    return (((253 - exponent) & 0xFF) << 23) | (SEED_TABLE[index] << 15)


def valid_variance(s):
    """The filter's test on S: sign 0 and exponent field 1 to 252."""
    return sign_of(s) == 0 and 1 <= exponent_of(s) <= 252


def inverse(n):
    """INV[N]: 1/N rounded to binary32."""
    return round_fraction(Fraction(1, n))[0]


def from_float(value):
    """Binary32 bits of a Python float, rounded to nearest even (setup values only)."""
    return round_fraction(Fraction(value))[0]


def to_float(bits):
    if is_nan(bits):
        return float("nan")
    if is_inf(bits):
        return float("-inf") if sign_of(bits) else float("inf")
    return float(to_fraction(bits))


class Unit:
    """One fused multiply-add unit with sticky flags."""

    def __init__(self):
        self.flags = 0

    def fma(self, a, b, c):
        result, flags = fma(a, b, c)
        self.flags |= flags
        return result

    def i2f(self, x, s):
        result, flags = i2f(x, s)
        self.flags |= flags
        return result

    def f2i(self, f, s):
        result, flags = f2i(f, s)
        self.flags |= flags
        return result

    def dot(self, u, v, init):
        acc = init
        for j in range(8):
            acc = self.fma(u[j], v[j], acc)
        return acc
