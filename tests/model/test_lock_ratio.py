"""LOCK_RATIO reset value tests"""

import numpy as np
import pytest

from model import generate_lock_ratio_cases as ratio_cases
from model import gps
from model import scenario as sc
from model import vector_tracker_model as vt


@pytest.mark.parametrize("release, value", [("1.0", 0), ("1.1", 0), ("2.1", 0xFF)])
def test_reset_value(release, value):
    for lanes in (24, 32):
        engine = vt.Engine(lanes=lanes, release=release)
        assert engine.read(vt.LOCK_RATIO) == value
    print("release %s: LOCK_RATIO resets to 0x%02x" % (release, value))


def test_written_value_replaces_the_reset_value():
    engine = vt.Engine(lanes=32, release="2.1")
    engine.write(vt.LOCK_RATIO, 0x12345A7)
    assert engine.read(vt.LOCK_RATIO) == 0xA7
    engine.write(vt.LOCK_RATIO, 0xFFFFFF00, strobe=0b0010)
    assert engine.read(vt.LOCK_RATIO) == 0xA7


def noise_epoch(release):
    """Twelve enabled channels, 1 ms sums, on a block of noise alone, LOCK_RATIO never written."""
    rng = np.random.default_rng(33)
    engine = vt.Engine(lanes=32, release=release)
    for slot in range(12):
        for byte, value in enumerate(gps.slot_bytes(gps.ca_code(slot + 1))):
            engine.write(vt.CODE_BASE + 4 * (128 * slot + byte), value)
    for c in range(vt.CHANNELS):
        engine.write(vt.CHAN_CFG + 4 * c, c | (1 << 8))
        for w, value in enumerate([int(rng.integers(0, vt.SET_MODULUS)), 1 << 31, int(rng.integers(0, 1 << 32)), 0]):
            engine.write(vt.GRID_BASE + 4 * engine.set_word(0, c, w), value)
    engine.write(vt.BIN_STEP, int(round(sc.BIN_HZ * sc.FREQ_UNITS_PER_HZ)))
    engine.write(vt.CHAN_EN, 0xFFF)
    engine.write(vt.CTRL, 3)
    block = sc.signal_block(rng, [], None, 0, vt.BLOCK, signal_on=False)
    engine.epoch(block)
    return engine


def test_noise_fails_the_lock_test_at_the_reset_value():
    engine = noise_epoch("2.1")
    locks = [packet[0][0] >> 23 & 1 for packet in engine.packets]
    print("release 2.1 on noise:", "\n".join(line for line in engine.log if "detection" in line))
    assert len(locks) == 12
    assert locks == [0] * 12
    assert engine.read(vt.LOCK) == 0 and engine.read(vt.NEW_MEAS) == 0

    # At the old reset value every peak above zero passes
    old = noise_epoch("1.1")
    assert old.read(vt.LOCK) == 0xFFF and old.read(vt.NEW_MEAS) == 0xFFF


def test_bench_case_outcome():
    case = ratio_cases.RatioCase("noise_and_signal", seed=21, cn0=50.0)
    engine = case.check()
    print("peak ratios: strong %.1f, noise %.1f, threshold %.2f" % (case.strong_ratio, case.noise_ratio,
                                                                     ratio_cases.THRESHOLD))
    assert engine.read(vt.LOCK_RATIO) == 0xFF
    assert engine.read(vt.LOCK) == 1 << ratio_cases.STRONG_CHANNEL
    assert engine.read(vt.NEW_MEAS) == 1 << ratio_cases.STRONG_CHANNEL
    assert case.noise_ratio < ratio_cases.THRESHOLD < case.strong_ratio


def test_lock_threshold_at_the_reset_value():
    # A peak passes only above 15.94 times the mean of the other 95 cells
    lanes = 32
    others = 3 * lanes - 1
    for mean, peak, passes in ((1000, 15937, False), (1000, 15938, True)):
        powers = [[mean] * lanes for _ in range(3)]
        powers[1][lanes // 2] = peak
        assert vt.detect(powers, lanes, 0xFF)[5] == passes
        assert vt.detect(powers, lanes, 0)[5]
    assert others == 95
