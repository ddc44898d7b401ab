"""Detector and grid word tests"""

import numpy as np

from model import vector_tracker_model as vt

LANES = 32


def empty_grid(floor=0):
    return [[floor] * LANES for _ in range(3)]


def test_hand_made_peak():
    powers = empty_grid()
    powers[1][17] = 1000
    powers[1][16] = 500
    powers[1][18] = 250
    powers[0][17] = 200
    powers[2][17] = 600
    peak_bin, peak_lane, code_err, dopp_err, peak, lock = vt.detect(powers, LANES, 192)
    assert (peak_bin, peak_lane, peak) == (1, 17, 1000)

    # div(250 - 500, 2 * 1250) = -6553.6, truncated toward zero
    assert code_err == (1 << 16) - 6553

    # div(600 - 200, 2 * 1200) = 10922.67
    assert dopp_err == 10922
    assert lock


def test_lock_test_against_the_floor():
    powers = empty_grid(100)
    powers[1][17] = 1000
    powers[1][16] = 500
    powers[1][18] = 250
    powers[0][17] = 200
    powers[2][17] = 600

    # 1000 * 95 * 16 = 1,520,000 against 192 * 10,650 and 142 * 10,650
    assert not vt.detect(powers, LANES, 192)[5]
    assert vt.detect(powers, LANES, 142)[5]
    assert not vt.detect(powers, LANES, 143)[5]


def test_first_maximum_and_edges():
    powers = empty_grid(7)
    powers[2][0] = 90
    powers[2][5] = 90
    powers[0][31] = 90
    peak_bin, peak_lane, code_err, dopp_err, peak, _ = vt.detect(powers, LANES, 16)
    assert (peak_bin, peak_lane) == (0, 31)

    # The late lane and the lower bin are taken as 0 at the edges
    assert code_err == (15 << 16) + vt.trunc_div((0 - 7) << 16, 2 * (180 - 7))
    assert dopp_err == (-1 << 16) + vt.trunc_div(7 << 16, 2 * (180 - 7))


def test_flat_grid():
    powers = empty_grid(5)
    peak_bin, peak_lane, code_err, dopp_err, peak, lock = vt.detect(powers, LANES, 0)
    assert (peak_bin, peak_lane) == (0, 0)

    # Early and lower bin are 0, so both fractions are half a step
    assert code_err == (-16 << 16) + (1 << 15)
    assert dopp_err == (-1 << 16) + (1 << 15)
    assert lock
    assert not vt.detect(powers, LANES, 16)[5]


def test_zero_divisor():
    powers = empty_grid(0)
    assert vt.detect(powers, LANES, 0)[2:4] == (-16 << 16, -1 << 16)


def test_saturated_peak_divisions():
    top = 0xFFFFFFFF
    powers = empty_grid(1)
    powers[1][16] = top
    powers[1][15] = top
    powers[1][17] = top - 10
    peak_bin, peak_lane, code_err, _, peak, lock = vt.detect(powers, LANES, 255)
    assert (peak_bin, peak_lane, peak) == (1, 15, top)
    assert code_err == (-1 << 16) + vt.trunc_div((top - 1) << 16, 2 * (2 * top - 1 - top))
    assert lock


def test_grid_words():
    engine = vt.Engine(lanes=32)
    assert engine.cell(11, 2, 31) == 1151
    assert engine.power_base + engine.cell(0, 0, 0) == 1152
    assert engine.set_word(2, 11, 3) == 2447
    assert engine.correction_word(11, 1) == 2471
    engine = vt.Engine()
    assert engine.cell(11, 2, 23) == 863
    assert engine.power_base + engine.cell(0, 0, 0) == 864
    assert engine.set_word(2, 11, 3) == 1871
    assert engine.correction_word(11, 1) == 1895


def test_full_scale_sum_fits():
    # Nine a sample on I over 4,096 samples, with Q alternating +-3
    block = (9 * 4096) ** 2 >> 4
    assert 20 * block < 1 << 31

    # The bound of the specification: |w|^2 = 90 for every sample
    assert 20 * ((4096 ** 2 * 90) >> 4) < 1 << 31


def test_wipe_off_range():
    values = np.array([-3, -1, 1, 3])
    sample_i, sample_q = np.meshgrid(values, values)
    for octant in range(8):
        wiped_i, wiped_q = vt.wipe_off(sample_i, sample_q, np.full(sample_i.shape, octant))
        assert np.abs(wiped_i).max() == 9
        assert np.abs(wiped_q).max() == 9
