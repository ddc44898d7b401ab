"""Exact binary32 reference for the filter arithmetic.

Each operation is computed on integers and fractions and rounded once, as the
vector_tracker specification (section Filter, Arithmetic) describes. Flags
are returned as a 4-bit value: NV bit 0, OF bit 1, UF bit 2, NX bit 3.
"""

from fractions import Fraction

NV, OF, UF, NX = 1, 2, 4, 8
NAN = 0x7FC00000


def decode(word):
    """Return (kind, sign, value); subnormals read as zero of their sign."""
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "num", sign, -value if sign else value


def round_float(value, zero_sign=0):
    """Round an exact value to binary32, ties to even, with flush to zero."""
    if value == 0:
        return zero_sign << 31, 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    flags = NX if rest != 0 else 0
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000, OF | NX
    if biased <= 0:
        return sign << 31, UF | NX
    return (sign << 31) | (biased << 23) | (whole & 0x7FFFFF), flags


def fma(a, b, c, negate=False):
    """a*b + c with the product negated on request."""
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    sign_p = sign_a ^ sign_b ^ int(negate)
    if "nan" in (kind_a, kind_b, kind_c):
        return NAN, NV
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return NAN, NV
    if kind_a == "inf" or kind_b == "inf":
        if kind_c == "inf" and sign_c != sign_p:
            return NAN, NV
        return (sign_p << 31) | 0x7F800000, 0
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000, 0
    product = value_a * value_b
    if negate:
        product = -product
    return round_float(product + value_c, sign_p & sign_c)


def i2f(x, shift):
    """Signed 32-bit x times 2^-shift."""
    x &= 0xFFFFFFFF
    if x >> 31:
        x -= 1 << 32
    return round_float(Fraction(x, 1 << shift))


def f2i(f, shift):
    """f times 2^shift to the nearest integer, ties to even, saturated."""
    kind, sign, value = decode(f)
    if kind == "nan":
        return 0, NV
    if kind == "inf":
        return (0x80000000 if sign else 0x7FFFFFFF), NV
    scaled = value * (1 << shift)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole > 0x7FFFFFFF or whole < -0x80000000:
        return (0x80000000 if sign else 0x7FFFFFFF), NV
    return whole & 0xFFFFFFFF, (NX if rest != 0 else 0)


def seed_table(index):
    """T[i] = floor((2 / (1 + (i + 0.5) / 128) - 1) * 256 + 0.5)."""
    return ((2 / (1 + (Fraction(index) + Fraction(1, 2)) / 128) - 1) * 256
            + Fraction(1, 2)).__floor__()


def seed(s):
    """Reciprocal seed of a valid S."""
    exponent = (s >> 23) & 0xFF
    index = (s >> 16) & 0x7F
    return (((253 - exponent) & 0xFF) << 23) | (seed_table(index) << 15), 0
