"""Binary32 unit tests"""

import random
from fractions import Fraction

import pytest

from model import fp32

MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)


def reference(value):
    """Round an exact rational the slow way: scale into [2^23, 2^24) and round half to even."""
    if value == 0:
        return None
    sign = value < 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 ** 24:
        magnitude /= 2
        exponent += 1
    while magnitude < 2 ** 23:
        magnitude *= 2
        exponent -= 1
    whole = magnitude.numerator // magnitude.denominator
    rest = magnitude - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = Fraction(whole) * Fraction(2) ** exponent
    return -rounded if sign else rounded, rest != 0


def expected_fma(a, b, c):
    exact = fp32.to_fraction(a) * fp32.to_fraction(b) + fp32.to_fraction(c)
    if exact == 0:
        return None
    rounded, inexact = reference(exact)
    if abs(rounded) >= OVERFLOW:
        return ("inf", rounded < 0)
    if abs(rounded) < MIN_NORMAL:
        return ("flush", rounded < 0)
    return (rounded, inexact)


def random_word(rng, low=60, high=190):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def check_against_reference(a, b, c):
    result, flags = fp32.fma(a, b, c)
    expected = expected_fma(a, b, c)
    if expected is None:
        assert fp32.exponent_of(result) == 0 and fp32.fraction_of(result) == 0
        assert flags == 0
    elif expected[0] == "inf":
        assert result == (fp32.NEG_INF if expected[1] else fp32.INF)
        assert flags == fp32.OF | fp32.NX
    elif expected[0] == "flush":
        assert result == (fp32.NEG_ZERO if expected[1] else fp32.ZERO)
        assert flags == fp32.UF | fp32.NX
    else:
        value, inexact = expected
        assert fp32.to_fraction(result) == value
        assert flags == (fp32.NX if inexact else 0)


def test_fma_random_against_rationals():
    rng = random.Random(11)
    for _ in range(4000):
        check_against_reference(random_word(rng), random_word(rng), random_word(rng))
    print("4000 random fma operations match the exact rationals")


def test_fma_cancellation_against_rationals():
    rng = random.Random(12)
    for _ in range(2000):
        a = random_word(rng, 100, 150)
        b = random_word(rng, 100, 150)
        product, _ = fp32.fma(a, b, fp32.ZERO)
        c = fp32.neg(product) ^ rng.choice([0, 1, 2, 3])
        check_against_reference(a, b, c)


def test_fma_range_edges_against_rationals():
    rng = random.Random(13)
    for _ in range(2000):
        a = random_word(rng, 1, 254)
        b = random_word(rng, 1, 254)
        c = random_word(rng, 1, 254)
        check_against_reference(a, b, c)


@pytest.mark.parametrize("a, b, c, result, flags", [
    (0x7F800001, fp32.ONE, fp32.ONE, fp32.NAN, fp32.NV),
    (fp32.ONE, fp32.ONE, 0xFFC12345, fp32.NAN, fp32.NV),
    (fp32.INF, fp32.ZERO, fp32.ONE, fp32.NAN, fp32.NV),
    (0x00000001, fp32.INF, fp32.ONE, fp32.NAN, fp32.NV),
    (fp32.INF, fp32.ONE, fp32.NEG_INF, fp32.NAN, fp32.NV),
    (fp32.INF, fp32.ONE, fp32.INF, fp32.INF, 0),
    (fp32.INF, 0xBF800000, fp32.ONE, fp32.NEG_INF, 0),
    (fp32.ONE, fp32.ONE, fp32.NEG_INF, fp32.NEG_INF, 0),
    (0x7F7FFFFF, fp32.TWO, fp32.ZERO, fp32.INF, fp32.OF | fp32.NX),
    (0xFF7FFFFF, fp32.TWO, fp32.ZERO, fp32.NEG_INF, fp32.OF | fp32.NX),
    (0x00800000, 0x3F000000, fp32.ZERO, fp32.ZERO, fp32.UF | fp32.NX),
    (0x80800000, 0x3F000000, fp32.ZERO, fp32.NEG_ZERO, fp32.UF | fp32.NX),
    (0x00800000, 0x3F7FFFFF, fp32.ZERO, fp32.ZERO, fp32.UF | fp32.NX),
    (0x00400000, fp32.ONE, fp32.ONE, fp32.ONE, 0),
    (fp32.ONE, fp32.ONE, 0x80000001, fp32.ONE, 0),
    (fp32.ONE, 0xBF800000, fp32.ONE, fp32.ZERO, 0),
    (fp32.NEG_ZERO, fp32.ONE, fp32.NEG_ZERO, fp32.NEG_ZERO, 0),
    (fp32.NEG_ZERO, fp32.ONE, fp32.ZERO, fp32.ZERO, 0),
    (fp32.ZERO, fp32.ONE, fp32.NEG_ZERO, fp32.ZERO, 0),
    (0x80000001, fp32.ONE, fp32.NEG_ZERO, fp32.NEG_ZERO, 0),
    (fp32.ONE, fp32.ONE, 0x33800000, fp32.ONE, fp32.NX),
    (fp32.ONE, fp32.ONE, 0x33800001, 0x3F800001, fp32.NX),
    (0x3F800001, 0x3F800001, fp32.ZERO, 0x3F800002, fp32.NX),
])
def test_fma_special_values(a, b, c, result, flags):
    assert fp32.fma(a, b, c) == (result, flags)


def test_fma_tininess_after_rounding():
    # 2^-126 - 2^-151 rounds to 2^-126 at 24 bits, so it is kept
    assert fp32.fma(0x0D800000, 0xA6000000, 0x00800000) == (0x00800000, fp32.NX)

    # (1 - 2^-24) * 2^-126 is exact at 24 bits and below 2^-126, so it is flushed
    assert fp32.fma(0x3F7FFFFF, 0x00800000, fp32.ZERO) == (fp32.ZERO, fp32.UF | fp32.NX)


def test_i2f_hand_checked():
    assert fp32.i2f(0x00010000, 16) == (fp32.ONE, 0)
    assert fp32.i2f(-3, 1) == (0xBFC00000, 0)
    assert fp32.i2f(0xFFFFFFFD, 1) == (0xBFC00000, 0)
    assert fp32.i2f(0x7FFFFFFF, 0) == (0x4F000000, fp32.NX)
    assert fp32.i2f(16777217, 0) == (0x4B800000, fp32.NX)
    assert fp32.i2f(16777219, 0) == (0x4B800002, fp32.NX)
    assert fp32.i2f(0x80000000, 0) == (0xCF000000, 0)
    assert fp32.i2f(0, 5) == (fp32.ZERO, 0)
    assert fp32.i2f(1, 21) == (0x35000000, 0)


def test_f2i_hand_checked():
    assert fp32.f2i(0x40200000, 0) == (2, fp32.NX)
    assert fp32.f2i(0x40600000, 0) == (4, fp32.NX)
    assert fp32.f2i(0xC0200000, 0) == (-2, fp32.NX)
    assert fp32.f2i(0x3FC00000, 21) == (3145728, 0)
    assert fp32.f2i(fp32.ONE, 31) == (fp32.INT_MAX, fp32.NV)
    assert fp32.f2i(0xBF800000, 31) == (fp32.INT_MIN, 0)
    assert fp32.f2i(0x4EFFFFFF, 0) == (2147483520, 0)
    assert fp32.f2i(fp32.NAN, 0) == (0, fp32.NV)
    assert fp32.f2i(fp32.NEG_INF, 0) == (fp32.INT_MIN, fp32.NV)
    assert fp32.f2i(0x00000005, 21) == (0, 0)
    assert fp32.f2i(0x3E800000, 0) == (0, fp32.NX)


def test_seed_hand_checked():
    assert fp32.SEED_TABLE[0] == 254
    assert fp32.SEED_TABLE[64] == 84
    assert fp32.SEED_TABLE[127] == 1
    assert fp32.seed(fp32.ONE) == 0x3F7F0000
    assert fp32.seed(0x40400000) == (125 << 23) | (84 << 15)


def test_newton_reciprocal():
    unit = fp32.Unit()
    rng = random.Random(14)
    for _ in range(500):
        s = random_word(rng, 1, 252) & 0x7FFFFFFF
        r = fp32.seed(s)
        for _ in range(2):
            t = unit.fma(fp32.neg(s), r, fp32.TWO)
            r = unit.fma(r, t, fp32.ZERO)
        error = abs(fp32.to_fraction(r) * fp32.to_fraction(s) - 1)
        assert error < Fraction(1, 2 ** 20)


def test_constants():
    assert fp32.inverse(770) == fp32.K770
    assert fp32.inverse(3) == 0x3EAAAAAB
    assert fp32.inverse(1) == fp32.ONE
    assert fp32.from_float(0.1) == 0x3DCCCCCD


def test_valid_variance():
    assert fp32.valid_variance(fp32.ONE)
    assert not fp32.valid_variance(fp32.ZERO)
    assert not fp32.valid_variance(0x00000001)
    assert not fp32.valid_variance(0xBF800000)
    assert not fp32.valid_variance(fp32.INF)
    assert not fp32.valid_variance(253 << 23)
    assert fp32.valid_variance((252 << 23) | 0x7FFFFF)
