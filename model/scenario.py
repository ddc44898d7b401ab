"""Signal and host configuration of the test scenarios"""

import math

import numpy as np

from model import fp32, gps
from model import vector_tracker_model as vt

SPEED_OF_LIGHT = 299792458.0
CARRIER_HZ = 1575.42e6
CODE_HZ = 1.023e6
SAMPLE_HZ = 4.092e6
HALF_CHIPS_PER_METRE = 2 * CODE_HZ / SPEED_OF_LIGHT
FREQ_UNITS_PER_MPS = 2.0 ** 32 * CARRIER_HZ / (SPEED_OF_LIGHT * SAMPLE_HZ)
FREQ_UNITS_PER_HZ = 2.0 ** 32 / SAMPLE_HZ
QUANTIZER_THRESHOLD = 1.0


class Satellite:
    """One satellite as the host predicts it, with its truth offset."""

    def __init__(self, prn, los, doppler_hz, phase, cphase, cn0):
        self.prn = prn
        self.los = np.asarray(los, dtype=float)
        self.doppler_hz = doppler_hz
        self.rate = int(round(2.0 ** 31 * (1 + doppler_hz / CARRIER_HZ)))
        self.freq = int(round(doppler_hz * FREQ_UNITS_PER_HZ)) & 0xFFFFFFFF
        self.phase = phase
        self.cphase = cphase
        self.cn0 = cn0
        self.chips = np.array(gps.ca_code(prn), dtype=np.int64)

    def code_row(self):
        return list(HALF_CHIPS_PER_METRE * self.los) + [-HALF_CHIPS_PER_METRE, 0.0, 0.0, 0.0, 0.0]

    def doppler_row(self):
        return [0.0, 0.0, 0.0, 0.0] + list(FREQ_UNITS_PER_MPS * self.los) + [-FREQ_UNITS_PER_MPS]

    def predicted_set(self, start):
        """Prediction set for a block that starts at absolute sample start."""
        phase = ((self.phase << 11) + start * self.rate) % vt.PHASE_MODULUS >> 11
        cphase = (self.cphase + start * vt.signed32(self.freq)) & 0xFFFFFFFF
        return [phase, self.rate, self.freq, cphase]


class Receiver:
    """Truth minus prediction of the eight filter states (m, m, m/s, m/s)."""

    def __init__(self, position, bias, velocity, drift):
        self.position = np.asarray(position, dtype=float)
        self.bias = bias
        self.velocity = np.asarray(velocity, dtype=float)
        self.drift = drift

    def code_offset(self, satellite, seconds):
        """Truth minus predicted code phase in half-chips."""
        range_change = satellite.los @ self.position + (satellite.los @ self.velocity) * seconds
        bias = self.bias + self.drift * seconds
        return HALF_CHIPS_PER_METRE * (range_change - bias)

    def freq_offset(self, satellite):
        """Truth minus predicted carrier frequency in 2^-32 cycles per sample."""
        return FREQ_UNITS_PER_MPS * (satellite.los @ self.velocity - self.drift)


def constellation(rng, prns=range(1, 13), cn0=(52.0, 55.0)):
    satellites = []
    for index, prn in enumerate(prns):
        azimuth = 2 * math.pi * (index + rng.uniform(0.1, 0.9)) / len(prns)
        elevation = math.radians(rng.uniform(12, 80))
        los = [math.cos(elevation) * math.sin(azimuth), math.cos(elevation) * math.cos(azimuth),
               math.sin(elevation)]
        doppler = rng.uniform(-3500, 3500)
        phase = int(rng.integers(0, vt.SET_MODULUS))
        cphase = int(rng.integers(0, 1 << 32))
        satellites.append(Satellite(prn, los, doppler, phase, cphase, rng.uniform(*cn0)))
    return satellites


def quantize(values):
    """2-bit sign and magnitude of each value: bit 1 sign, bit 0 magnitude."""
    return ((values < 0).astype(np.int64) << 1) | (np.abs(values) > QUANTIZER_THRESHOLD).astype(np.int64)


def signal_block(rng, satellites, receiver, start, count, signal_on=True, noise=True):
    """Sample nibbles {q, i} for absolute samples start to start + count - 1."""
    n = np.arange(start, start + count, dtype=np.int64)
    baseband = np.zeros(count, dtype=complex)
    if signal_on:
        for satellite in satellites:
            amplitude = math.sqrt(2 * 10 ** (satellite.cn0 / 10) / SAMPLE_HZ)
            seconds = n / SAMPLE_HZ
            half_chips = ((satellite.phase << 11) + n * satellite.rate) / 2.0 ** 32
            half_chips = half_chips + receiver.code_offset(satellite, seconds)
            chip = np.floor(half_chips / 2).astype(np.int64) % gps.CHIPS
            code = 1 - 2 * satellite.chips[chip]
            cycles_per_sample = (vt.signed32(satellite.freq) + receiver.freq_offset(satellite)) / 2.0 ** 32
            cycles = satellite.cphase / 2.0 ** 32 + n * cycles_per_sample
            baseband += amplitude * code * np.exp(2j * math.pi * np.mod(cycles, 1.0))
    if noise:
        baseband += rng.standard_normal(count) + 1j * rng.standard_normal(count)
    return quantize(baseband.real) | (quantize(baseband.imag) << 2)


def matched_block(code_bits, prediction, lanes=24):
    """Noiseless full-scale block that matches a channel's prompt replica on bin 1."""
    phase, rate, freq, cphase = prediction
    half_chip = vt.code_phases(phase, rate)
    code = 1 - 2 * code_bits[half_chip >> 1]
    octant = vt.carrier_octants(cphase, freq)
    cos = vt.COS_TABLE[octant] * code
    sin = vt.SIN_TABLE[octant] * code
    return ((cos < 0).astype(np.int64) << 1) | 1 | ((sin < 0).astype(np.int64) << 3) | 4


def floats(values):
    return [fp32.from_float(value) for value in values]


class HostSetup:
    """The host's configuration writes, in the order of apb_init.txt."""

    def __init__(self):
        self.writes = []

    def write(self, addr, data):
        self.writes.append((addr, data & 0xFFFFFFFF))

    def code_slot(self, slot, prn):
        for byte, value in enumerate(gps.slot_bytes(gps.ca_code(prn))):
            self.write(vt.CODE_BASE + 4 * (128 * slot + byte), value)

    def channels(self, slots, noncoh, enable=0xFFF):
        for c in range(vt.CHANNELS):
            self.write(vt.CHAN_CFG + 4 * c, slots[c] | (noncoh[c] << 8))
        self.write(vt.CHAN_EN, enable)

    def filter_settings(self, bin_hz, lock_ratio, r_code, r_dopp, q):
        self.write(vt.BIN_STEP, int(round(bin_hz * FREQ_UNITS_PER_HZ)))
        self.write(vt.LOCK_RATIO, lock_ratio)
        self.write(vt.DT, fp32.from_float(vt.BLOCK / SAMPLE_HZ))
        self.write(vt.R_CODE, r_code)
        self.write(vt.R_DOPP, r_dopp)
        for i, value in enumerate(q):
            self.write(vt.Q_BASE + 4 * i, value)

    def covariance(self, p_words, row_words):
        for m, value in enumerate(list(p_words) + list(row_words)):
            self.write(vt.COV_BASE + 4 * m, value)

    def prediction_set(self, engine, area, c, words):
        for w, value in enumerate(words):
            self.write(vt.GRID_BASE + 4 * engine.set_word(area, c, w), value)


def diagonal(values):
    words = [fp32.ZERO] * 64
    for i, value in enumerate(values):
        words[9 * i] = fp32.from_float(value)
    return words


P_START = [50.0 ** 2] * 3 + [300.0 ** 2] + [2.0 ** 2] * 4
Q_BLOCK = [0.01, 0.01, 0.01, 0.1, 1e-3, 1e-3, 1e-3, 1e-3]
R_CODE = 0.01
R_DOPP = (60.0 * FREQ_UNITS_PER_HZ) ** 2
BIN_HZ = 500.0
LOCK_RATIO = 192
