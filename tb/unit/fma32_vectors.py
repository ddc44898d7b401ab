#!/usr/bin/env python3
"""Write test vectors for fma32 from the exact reference.

Each line is 40 hex digits: op (4 bits), negate (4), shift (8), a, b, c,
expected result (32 bits each), expected flags (4) and 12 zero bits. A line
with op F ends the list.

Usage: fma32_vectors.py OUT_FILE [COUNT] [SEED]
       fma32_vectors.py --model-vectors IN_FILE OUT_FILE
The second form converts the reference model's unit vectors
(tests/cases/fma32/vectors.txt) to the same format.
"""

import random
import sys

import fp32_reference as ref

OP_FMA, OP_I2F, OP_F2I, OP_SEED, OP_MOVE = range(5)

SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
            0xFFC00001, 0x7F800001, 0x00000001, 0x807FFFFF, 0x00400000,
            0x3F800000, 0xBF800000, 0x40000000, 0x7F7FFFFF, 0xFF7FFFFF,
            0x00800000, 0x80800000, 0x00FFFFFF, 0x3FFFFFFF, 0x33800000]


def make_float(rng, exponent, style=None):
    """A float with the given biased exponent and a patterned fraction."""
    style = style if style is not None else rng.randrange(6)
    if style == 0:
        fraction = 0
    elif style == 1:
        fraction = 0x7FFFFF
    elif style == 2:
        fraction = rng.getrandbits(23) & ~((1 << rng.randrange(24)) - 1)
    elif style == 3:
        fraction = rng.getrandbits(23) | ((1 << rng.randrange(24)) - 1)
    else:
        fraction = rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def clamp_exponent(value):
    return max(0, min(255, value))


def fma_case(rng):
    kind = rng.randrange(10)
    negate = rng.getrandbits(1)
    if kind == 0:
        a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
    elif kind == 1:
        a, b, c = rng.choice(SPECIALS), rng.choice(SPECIALS), rng.choice(SPECIALS)
        if rng.getrandbits(1):
            a = make_float(rng, rng.randrange(1, 255))
    elif kind in (2, 3, 4):
        # Addend near the product's exponent
        ea = rng.randrange(1, 255)
        eb = rng.randrange(max(1, 100 - ea), min(255, 400 - ea))
        ec = clamp_exponent(ea + eb - 127 + rng.randrange(-30, 31))
        a, b, c = make_float(rng, ea), make_float(rng, eb), make_float(rng, ec)
    elif kind == 5:
        # Cancellation against the rounded product
        ea = rng.randrange(60, 190)
        eb = rng.randrange(60, 190)
        a, b = make_float(rng, ea), make_float(rng, eb)
        product, _ = ref.fma(a, b, 0, negate)
        c = (product ^ 0x80000000) + rng.randrange(-3, 4)
        c &= 0xFFFFFFFF
    elif kind == 6:
        # Overflow and underflow edges
        ea = rng.choice([rng.randrange(1, 20), rng.randrange(230, 255)])
        eb = rng.randrange(1, 255)
        a, b = make_float(rng, ea), make_float(rng, eb)
        c = rng.choice([0, 0x80000000, make_float(rng, rng.choice([1, 2, 254, 253]))])
    elif kind == 7:
        # Ties: short significands
        a = make_float(rng, rng.randrange(100, 150), 2)
        b = make_float(rng, rng.randrange(100, 150), 2)
        a &= ~0xFFF
        b &= ~0x7FF
        c = rng.choice([0, make_float(rng, rng.randrange(100, 160), 2)])
    elif kind == 8:
        # Addend far above or below the product
        ea = rng.randrange(1, 255)
        eb = rng.randrange(1, 255)
        ec = clamp_exponent(ea + eb - 127 + rng.choice([-80, -60, -50, -49, -48, -26, -25, -24,
                                                           24, 25, 26, 27, 28, 50, 80]))
        a, b, c = make_float(rng, ea), make_float(rng, eb), make_float(rng, ec)
    else:
        # Zeros and subnormals with finite operands
        a = rng.choice([0, 0x80000000, 0x00012345, 0x80700000, make_float(rng, rng.randrange(1, 255))])
        b = rng.choice([0, 0x80000000, 0x00000010, make_float(rng, rng.randrange(1, 255))])
        c = rng.choice([0, 0x80000000, 0x00300000, 0x80000001, make_float(rng, rng.randrange(1, 255))])
    result, flags = ref.fma(a, b, c, bool(negate))
    return OP_FMA, negate, 0, a, b, c, result, flags


def i2f_case(rng):
    shift = rng.randrange(32)
    choice = rng.randrange(4)
    if choice == 0:
        x = rng.getrandbits(32)
    elif choice == 1:
        x = rng.choice([0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x01000001, 0x01000003,
                        0x02000002, 0xFEFFFFFF, 0x00FFFFFF, 0x80000001])
    elif choice == 2:
        x = rng.getrandbits(rng.randrange(1, 33))
        if rng.getrandbits(1):
            x = -x
    else:
        # Ties at 24 bits
        width = rng.randrange(26, 32)
        x = (rng.getrandbits(width - 1) | (1 << (width - 1)))
        x = (x >> (width - 25)) << (width - 25) | (1 << (width - 26))
        if rng.getrandbits(1):
            x = -x
    x &= 0xFFFFFFFF
    result, flags = ref.i2f(x, shift)
    return OP_I2F, 0, shift, x, 0, 0, result, flags


def f2i_case(rng):
    shift = rng.randrange(32)
    choice = rng.randrange(4)
    if choice == 0:
        f = make_float(rng, clamp_exponent(127 - shift + rng.randrange(-4, 34)))
    elif choice == 1:
        f = rng.choice(SPECIALS + [0x4F000000, 0xCF000000, 0x4EFFFFFF, 0xCF000001,
                                   0x3F000000, 0x3FC00000, 0x40200000, 0xBFC00000,
                                   0x3EFFFFFF, 0x3F000001])
    elif choice == 2:
        f = rng.getrandbits(32)
    else:
        # Halves
        whole = rng.getrandbits(rng.randrange(1, 23))
        value = (2 * whole + 1)
        exponent = value.bit_length() - 1
        fraction = (value << (23 - exponent)) & 0x7FFFFF
        f = (rng.getrandbits(1) << 31) | ((exponent - 1 + 127 - shift) << 23) | fraction
        f &= 0xFFFFFFFF
    result, flags = ref.f2i(f, shift)
    return OP_F2I, 0, shift, f, 0, 0, result, flags


def seed_case(rng):
    s = (rng.randrange(1, 253) << 23) | rng.getrandbits(23)
    result, flags = ref.seed(s)
    return OP_SEED, 0, 0, s, 0, 0, result, flags


def move_case(rng):
    x = rng.choice([rng.getrandbits(32)] + SPECIALS)
    return OP_MOVE, 0, 0, x, rng.getrandbits(32), rng.getrandbits(32), x, 0


def write_lines(out_file, lines):
    with open(out_file, "w", encoding="ascii") as handle:
        for op, negate, shift, a, b, c, result, flags in lines:
            handle.write(f"{op:01x}{negate:01x}{shift:02x}{a:08x}{b:08x}{c:08x}"
                         f"{result:08x}{flags:01x}000\n")
        handle.write("f" + "0" * 39 + "\n")
    print(f"fma32_vectors: {len(lines)} vectors written to {out_file}")


def convert_model_vectors(in_file, out_file):
    ops = {"F": OP_FMA, "I": OP_I2F, "C": OP_F2I, "S": OP_SEED}
    lines = []
    with open(in_file, encoding="ascii") as handle:
        for text in handle:
            fields = text.split()
            if not fields:
                continue
            op = ops[fields[0]]
            a, b, c, result, flags = (int(field, 16) for field in fields[1:])
            if op in (OP_I2F, OP_F2I):
                lines.append((op, 0, b, a, 0, 0, result & 0xFFFFFFFF, flags))
            else:
                lines.append((op, 0, 0, a, b, c, result & 0xFFFFFFFF, flags))
    write_lines(out_file, lines)


def main():
    if sys.argv[1] == "--model-vectors":
        convert_model_vectors(sys.argv[2], sys.argv[3])
        return
    out_file = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40000
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    makers = [fma_case] * 14 + [i2f_case] * 2 + [f2i_case] * 2 + [seed_case, move_case]
    lines = []
    # Every seed table entry once
    for index in range(128):
        s = (rng.randrange(1, 253) << 23) | (index << 16) | rng.getrandbits(16)
        result, flags = ref.seed(s)
        lines.append((OP_SEED, 0, 0, s, 0, 0, result, flags))
    while len(lines) < count:
        lines.append(rng.choice(makers)(rng))
    write_lines(out_file, lines)


if __name__ == "__main__":
    main()
