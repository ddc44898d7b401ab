"""Code and carrier NCO tests"""

import numpy as np

from model import gps
from model import vector_tracker_model as vt


def test_chip_index_at_the_code_wrap():
    # Half-chip 2045 at a rate of half a half-chip a sample
    half_chip = vt.code_phases(2045 << 21, 1 << 31)
    assert list(half_chip[:5]) == [2045, 2045, 0, 0, 1]
    chips = vt.lane_chips(half_chip, 32)
    assert list(chips[16, :5]) == [1022, 1022, 0, 0, 0]
    assert list(chips[0, :3]) == [1014, 1014, 1015]
    assert list(chips[31, :3]) == [7, 7, 7]
    assert list(chips[17, :5]) == [0, 0, 0, 0, 1]


def test_phase_word_above_the_modulus():
    # {0xFFFFFFFF, 11'b0} mod 2046 * 2^32 = 2 * 2^32 - 2^11
    half_chip = vt.code_phases(0xFFFFFFFF, 0)
    assert half_chip[0] == 1


def test_phase_continues_over_blocks():
    phase = 1234 << 21 | 0x5A5A5
    rate = (1 << 31) + 12345
    following = (phase + 2 * rate) % vt.SET_MODULUS
    whole = ((phase << 11) + np.arange(2 * vt.BLOCK, dtype=np.int64) * rate) % vt.PHASE_MODULUS >> 32
    assert np.array_equal(vt.code_phases(phase, rate), whole[:vt.BLOCK])
    assert np.array_equal(vt.code_phases(following, rate), whole[vt.BLOCK:])


def test_carrier_octants_negative_frequency():
    octant = vt.carrier_octants(0x10000000, (-(1 << 28)) & 0xFFFFFFFF)
    assert list(octant[:4]) == [0, 0, 7, 7]


def test_ca_code_first_chips():
    # First ten chips of each code, in octal
    first_chips = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455,
                   7: 0o1131, 8: 0o1454, 9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750}
    for prn, expected in first_chips.items():
        chips = gps.ca_code(prn)
        assert len(chips) == 1023
        assert int("".join(map(str, chips[:10])), 2) == expected


def test_slot_packing():
    data = gps.slot_bytes(gps.ca_code(1))
    assert len(data) == 128
    assert data[0] & 1 == 1
    assert data[127] >> 7 == 0
