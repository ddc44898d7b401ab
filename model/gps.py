"""GPS C/A codes and code slots."""

# G2 output taps of PRN 1 to 12, stage numbers 1 to 10
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
}

CHIPS = 1023


def ca_code(prn):
    """The 1,023 chips of a C/A code as bits (0 or 1), chip 0 first."""
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = G2_TAPS[prn]
    chips = []
    for _ in range(CHIPS):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])

        # Shift both registers
        g1_in = g1[2] ^ g1[9]
        g2_in = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_in] + g1[:9]
        g2 = [g2_in] + g2[:9]
    return chips


def slot_bytes(chips):
    """Pack chips into the 128 bytes of a code slot (chip i is bit i mod 8 of byte i >> 3)."""
    data = [0] * 128
    for index, bit in enumerate(chips):
        data[index >> 3] |= bit << (index & 7)
    return data
