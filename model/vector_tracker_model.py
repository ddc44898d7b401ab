"""vector_tracker reference model"""

import numpy as np

from model import fp32

BLOCK = 4096
WORDS_PER_BLOCK = 512
HALF_CHIPS = 2046
PHASE_MODULUS = HALF_CHIPS << 32
SET_MODULUS = HALF_CHIPS << 21
NOMINAL_INTERVAL = 79077
INTERVAL_TOLERANCE = 150

# The capture takes samples from this sample_clk edge after sample_rst_n is released
CAPTURE_START_EDGE = 5
CHANNELS = 12
DEFAULT_LANES = 24
LANE_COUNTS = range(24, 33, 2)
GRID_WORDS = 2560
COV_WORDS = 256

# Register offsets
ID = 0x00
CTRL = 0x04
STATUS = 0x08
CHAN_EN = 0x0C
CHAN_CFG = 0x10
BIN_STEP = 0x40
LOCK_RATIO = 0x44
LOCK = 0x48
NEW_MEAS = 0x4C
DROP_COUNT = 0x50
SKIP_COUNT = 0x54
FMA_FLAGS = 0x58
EPOCH_COUNT = 0x5C
INTERVAL = 0x60
PASS_CYCLES = 0x64
EPOCH_CYCLES = 0x68
FILTER_CYCLES = 0x6C
DT = 0x70
R_CODE = 0x74
R_DOPP = 0x78
UPDATE_COUNT = 0x7C
Q_BASE = 0x80
LOCK_LOST = 0xA0

CODE_BASE = 0x2000
GRID_BASE = 0x4000
COV_BASE = 0x8000

# Release 1.1 maps LOCK_LOST, which answers pslverr in 1.0. Releases 1.2
# and 2.0 behave as 1.1 at the ports, and 2.1 differs from them only in the
# reset value of LOCK_RATIO.
RELEASES = ("1.0", "1.1", "2.1")

# LOCK_RATIO after a core reset: 0 up to release 2.0, 15.94 from 2.1
LOCK_RATIO_RESET = {"2.1": 0xFF}

# Packet types
DETECTION = 1
TIME_BASE = 2
FILTER = 3

# Wipe-off table by T[31:29]
COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

INV = [None] + [fp32.inverse(n) for n in range(1, 21)]


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def byte_mask(strobe):
    return sum(0xFF << (8 * i) for i in range(4) if (strobe >> i) & 1)


def merge_bytes(old, data, mask):
    """A word after a write of the bytes in mask, None while any byte was never written."""
    if mask == 0xFFFFFFFF:
        return data
    if old is None:
        return None
    return (old & ~mask) | (data & mask)


def clamp_noncoh(value):
    return min(max(value, 1), 20)


def sample_values(nibbles):
    """Split sample nibbles {q[1:0], i[1:0]} into I and Q values (-3, -1, +1, +3)."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    magnitude_i = 1 + 2 * (nibbles & 1)
    magnitude_q = 1 + 2 * ((nibbles >> 2) & 1)
    sample_i = np.where(nibbles & 2, -magnitude_i, magnitude_i)
    sample_q = np.where(nibbles & 8, -magnitude_q, magnitude_q)
    return sample_i, sample_q


def pack_words(nibbles):
    """Pack eight samples a word, sample 0 in bits 3:0."""
    nibbles = np.asarray(nibbles, dtype=np.int64).reshape(-1, 8)
    words = np.zeros(nibbles.shape[0], dtype=np.int64)
    for j in range(8):
        words |= nibbles[:, j] << (4 * j)
    return words


def code_phases(phase, rate):
    """Half-chip index h(k) of every sample of a block."""
    start = (phase << 11) % PHASE_MODULUS
    k = np.arange(BLOCK, dtype=np.int64)
    return ((start + k * rate) % PHASE_MODULUS) >> 32


def lane_chips(half_chip, lanes):
    """Chip index ch(l, k) of every lane (rows) and sample (columns)."""
    offsets = np.arange(lanes, dtype=np.int64)[:, None] - lanes // 2
    return ((half_chip[None, :] + offsets) % HALF_CHIPS) >> 1


def carrier_octants(cphase, freq):
    """T[31:29] of every sample for a signed frequency word."""
    k = np.arange(BLOCK, dtype=np.int64)
    return ((cphase + k * signed32(freq)) & 0xFFFFFFFF) >> 29


def wipe_off(sample_i, sample_q, octant):
    cos = COS_TABLE[octant]
    sin = SIN_TABLE[octant]
    return sample_i * cos + sample_q * sin, sample_q * cos - sample_i * sin


def correlate(sample_i, sample_q, code_bits, phase, rate, freq, cphase, lanes):
    """I and Q of every lane of one pass."""
    octant = carrier_octants(cphase, freq)
    wiped_i, wiped_q = wipe_off(sample_i, sample_q, octant)
    chips = lane_chips(code_phases(phase, rate), lanes)
    replica = 1 - 2 * code_bits[chips]
    return replica @ wiped_i, replica @ wiped_q


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def interpolate(low, peak, high):
    """div(high - low, 2 * (2*peak - low - high))."""
    denominator = 2 * (2 * peak - low - high)
    if denominator == 0:
        return 0
    return trunc_div((high - low) << 16, denominator)


def detect(powers, lanes, lock_ratio):
    """Detector on Pw[b][l]. Returns (bin, lane, code_err, dopp_err, peak, lock)."""
    peak = -1
    peak_bin = peak_lane = 0
    for b in range(3):
        for lane in range(lanes):
            if powers[b][lane] > peak:
                peak = powers[b][lane]
                peak_bin, peak_lane = b, lane

    early = powers[peak_bin][peak_lane - 1] if peak_lane > 0 else 0
    late = powers[peak_bin][peak_lane + 1] if peak_lane < lanes - 1 else 0
    code_err = ((peak_lane - lanes // 2) << 16) + interpolate(early, peak, late)

    below = powers[peak_bin - 1][peak_lane] if peak_bin > 0 else 0
    above = powers[peak_bin + 1][peak_lane] if peak_bin < 2 else 0
    dopp_err = ((peak_bin - 1) << 16) + interpolate(below, peak, above)

    total = sum(sum(row) for row in powers)
    lock = peak * (3 * lanes - 1) * 16 > lock_ratio * (total - peak)
    return peak_bin, peak_lane, code_err, dopp_err, peak, lock


class Engine:
    """The engine at epoch granularity: registers, memories, packets."""

    def __init__(self, lanes=DEFAULT_LANES, release="1.1"):
        assert lanes in LANE_COUNTS
        assert release in RELEASES
        self.lanes = lanes
        self.release = release
        self.lock_lost_mapped = release != "1.0"
        self.power_base = 36 * lanes
        self.set_base = 72 * lanes
        self.correction_base = 72 * lanes + 144

        # Memories, None where never written
        self.code = [[None] * 128 for _ in range(16)]
        self.grid = [None] * GRID_WORDS
        self.cov = [None] * COV_WORDS

        # Host registers
        self.run = 0
        self.capture = 1
        self.chan_en = 0
        self.slot = [0] * CHANNELS
        self.noncoh = [1] * CHANNELS
        self.bin_step = 0
        self.lock_ratio = LOCK_RATIO_RESET.get(release, 0)
        self.dt = 0
        self.r_code = 0
        self.r_dopp = 0
        self.q = [0] * 8

        # Engine state
        self.filter_en = 0
        self.filter_pending = 0
        self.status_break = 0
        self.active = 0
        self.filter_done = False
        self.check_interval = False
        self.lock = 0
        self.lock_lost = 0
        self.new_meas = 0
        self.drop_count = 0
        self.skip_count = 0
        self.fma_flags = 0
        self.epoch_count = 0
        self.update_count = 0
        self.nc = [0] * CHANNELS
        self.meas = [(0, 0, 1)] * CHANNELS

        self.packets = []
        self.log = []

    # Host access

    def mapped(self, addr):
        """Whether a transfer to addr is served rather than answered with pslverr."""
        addr &= 0xFFFC
        if addr < 0x100:
            return addr < LOCK_LOST or (addr == LOCK_LOST and self.lock_lost_mapped)
        return (CODE_BASE <= addr < CODE_BASE + 0x2000 or GRID_BASE <= addr < GRID_BASE + 4 * GRID_WORDS
                or COV_BASE <= addr < COV_BASE + 4 * COV_WORDS)

    def write(self, addr, data, strobe=0xF):
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if not self.mapped(addr):
            raise ValueError("unmapped address %04x" % addr)
        mask = byte_mask(strobe)
        if addr < 0x100:
            self.write_register(addr, data, mask)
        elif addr < GRID_BASE:
            index = (addr - CODE_BASE) >> 2
            slot, byte = index >> 7, index & 127
            if any((self.chan_en >> c) & 1 and self.slot[c] == slot for c in range(CHANNELS)):
                raise ValueError("code slot %d is in use" % slot)
            if strobe & 1:
                self.code[slot][byte] = data & 0xFF
        elif addr < COV_BASE:
            n = (addr - GRID_BASE) >> 2
            self.grid[n] = merge_bytes(self.grid[n], data, mask)
        else:
            m = (addr - COV_BASE) >> 2
            self.cov[m] = merge_bytes(self.cov[m], data, mask)

    def write_register(self, addr, data, mask=0xFFFFFFFF):
        # Keep the bytes that the strobes leave out
        if addr in (STATUS, FMA_FLAGS, LOCK_LOST):
            data &= mask
        elif addr == CTRL:
            if not mask & 0xFF:
                return
        elif mask != 0xFFFFFFFF:
            current = self.read(addr)
            if current is None:
                return
            data = merge_bytes(current, data, mask)

        if addr == CTRL:
            if data & 1 and not self.run:
                self.check_interval = False
            self.run = data & 1
            self.capture = (data >> 1) & 1
            if data & 4:
                self.filter_pending = 1
            else:
                self.filter_pending = 0
                self.filter_en = 0
        elif addr == STATUS:
            if data & 2:
                self.status_break = 0
        elif addr == CHAN_EN:
            self.chan_en = data & 0xFFF
        elif CHAN_CFG <= addr < CHAN_CFG + 4 * CHANNELS:
            c = (addr - CHAN_CFG) >> 2
            self.slot[c] = data & 0xF
            self.noncoh[c] = (data >> 8) & 0x1F
        elif addr == BIN_STEP:
            self.bin_step = data
        elif addr == LOCK_RATIO:
            self.lock_ratio = data & 0xFF
        elif addr == FMA_FLAGS:
            self.fma_flags &= ~data & 0xF
        elif addr == DT:
            self.dt = data
        elif addr == R_CODE:
            self.r_code = data
        elif addr == R_DOPP:
            self.r_dopp = data
        elif Q_BASE <= addr < Q_BASE + 32:
            self.q[(addr - Q_BASE) >> 2] = data
        elif addr == LOCK_LOST:
            self.update_lock(self.lock, clear=data & 0xFFF)

    def update_lock(self, lock, clear=0):
        """Write LOCK, and LOCK_LOST with a host clear in the same core cycle."""
        fallen = self.lock & ~lock
        self.lock = lock

        # A fall wins over a clear of the same bit
        if self.lock_lost_mapped:
            self.lock_lost = ((self.lock_lost & ~clear) | fallen) & 0xFFF

    def read(self, addr):
        """The word a host read returns at the end of a run, None where undefined."""
        addr &= 0xFFFC
        if not self.mapped(addr):
            raise ValueError("unmapped address %04x" % addr)
        if addr >= COV_BASE:
            return self.cov[(addr - COV_BASE) >> 2]
        if addr >= GRID_BASE:
            return self.grid[(addr - GRID_BASE) >> 2]
        if addr >= CODE_BASE:
            index = (addr - CODE_BASE) >> 2
            return self.code[index >> 7][index & 127]
        registers = {
            ID: 0x56540000 + self.lanes,
            CTRL: self.run | (self.capture << 1) | ((self.filter_en | self.filter_pending) << 2),
            STATUS: (self.status_break << 1) | (self.active << 2),
            CHAN_EN: self.chan_en,
            BIN_STEP: self.bin_step,
            LOCK_RATIO: self.lock_ratio,
            LOCK: self.lock,
            NEW_MEAS: self.new_meas,
            DROP_COUNT: self.drop_count,
            SKIP_COUNT: self.skip_count,
            FMA_FLAGS: self.fma_flags,
            EPOCH_COUNT: self.epoch_count,
            DT: self.dt,
            R_CODE: self.r_code,
            R_DOPP: self.r_dopp,
            UPDATE_COUNT: self.update_count,
        }
        for c in range(CHANNELS):
            registers[CHAN_CFG + 4 * c] = self.slot[c] | (self.noncoh[c] << 8)
        for i in range(8):
            registers[Q_BASE + 4 * i] = self.q[i]
        if self.lock_lost_mapped:
            registers[LOCK_LOST] = self.lock_lost
        return registers.get(addr)

    # Grid addresses

    def cell(self, c, b, lane):
        return (3 * c + b) * self.lanes + lane

    def set_word(self, area, c, w):
        return self.set_base + 48 * area + 4 * c + w

    def correction_word(self, c, k):
        return self.correction_base + 2 * c + k

    def code_bits(self, slot):
        data = [byte if byte is not None else 0 for byte in self.code[slot]]
        bits = np.zeros(1024, dtype=np.int64)
        for i in range(1023):
            bits[i] = (data[i >> 3] >> (i & 7)) & 1
        return bits

    def send(self, words, mask=None):
        self.packets.append((list(words), mask or [0xFFFFFFFF] * len(words)))

    # Epoch

    def epoch(self, nibbles, sample_reset=False, interval_bad=False):
        """Run one epoch on a block of 4,096 sample nibbles."""
        assert self.run, "an epoch needs CTRL.RUN"
        self.epoch_count = (self.epoch_count + 1) & 0xFFFF
        tag = self.epoch_count & 0xFF

        # Check the block interval
        out_of_range = interval_bad and self.check_interval
        self.check_interval = True
        time_break = sample_reset or out_of_range
        restart_all = False
        if time_break:
            self.filter_en = 0
            self.filter_pending = 0
            self.status_break = 1
            restart_all = True

        # Apply a pending filter enable
        if self.filter_pending:
            self.filter_pending = 0
            self.filter_en = 1
            restart_all = True

        # Rotate the prediction sets
        if self.filter_done:
            self.active = (self.active + 1) % 3
        self.filter_done = False

        if restart_all:
            self.nc = [0] * CHANNELS
            self.new_meas = 0
            self.update_lock(0)
        if time_break:
            self.send([(TIME_BASE << 28) | (int(sample_reset) << 9) | (int(out_of_range) << 8) | tag, 0],
                      [0xFFFFFFFF, 0])
        self.log.append("epoch %d: active set %d%s%s" % (
            self.epoch_count, self.active, ", time-base break" if time_break else "",
            ", restart" if restart_all else ""))

        sample_i, sample_q = sample_values(nibbles)
        completed = [False] * CHANNELS
        for c in range(CHANNELS):
            self.channel_passes(c, sample_i, sample_q)
            enabled = (self.chan_en >> c) & 1
            if not enabled:
                self.nc[c] = 0
                continue
            length = clamp_noncoh(self.noncoh[c])
            self.nc[c] += 1
            if self.nc[c] >= length:
                self.nc[c] = 0
                completed[c] = True
                self.detection(c, length, tag)

        if self.filter_en:
            restart = [completed[c] or not (self.chan_en >> c) & 1 for c in range(CHANNELS)]
            self.filter_run(restart, restart_all, tag)
            self.filter_done = True

    def channel_passes(self, c, sample_i, sample_q):
        area = self.active
        phase, rate, freq, cphase = (self.grid[self.set_word(area, c, w)] for w in range(4))
        if None in (phase, rate, freq, cphase):
            raise ValueError("prediction set %d of channel %d was never written" % (area, c))
        code_bits = self.code_bits(self.slot[c])
        for b in range(3):
            bin_freq = (freq + (b - 1) * signed32(self.bin_step)) & 0xFFFFFFFF
            values_i, values_q = correlate(sample_i, sample_q, code_bits, phase, rate, bin_freq, cphase,
                                           self.lanes)
            for lane in range(self.lanes):
                i = int(values_i[lane])
                q = int(values_q[lane])
                n = self.cell(c, b, lane)
                self.grid[n] = (((i >> 2) & 0xFFFF) << 16) | ((q >> 2) & 0xFFFF)
                power = (i * i + q * q) >> 4
                if self.nc[c] == 0:
                    self.grid[self.power_base + n] = power
                else:
                    self.grid[self.power_base + n] = min(self.grid[self.power_base + n] + power, 0xFFFFFFFF)

    def detection(self, c, length, tag):
        powers = [[self.grid[self.power_base + self.cell(c, b, lane)] for lane in range(self.lanes)]
                  for b in range(3)]
        peak_bin, peak_lane, code_err, dopp_err, peak, lock = detect(powers, self.lanes, self.lock_ratio)
        self.meas[c] = (code_err, dopp_err, length)
        if lock:
            self.update_lock(self.lock | (1 << c))
            self.new_meas |= 1 << c
        else:
            self.update_lock(self.lock & ~(1 << c))
            self.new_meas &= ~(1 << c)
        word0 = ((DETECTION << 28) | (c << 24) | (int(lock) << 23) | (peak_bin << 21) | (length << 16)
                 | (peak_lane << 8) | tag)
        self.send([word0, code_err & 0xFFFFFFFF, dopp_err & 0xFFFFFFFF, peak])
        others = sum(map(sum, powers)) - peak
        ratio = peak * (3 * self.lanes - 1) / others if others else float("inf")
        self.log.append("  detection %2d: lock %d bin %d lane %2d code %+.4f dopp %+.4f peak %d ratio %.1f" % (
            c, lock, peak_bin, peak_lane, code_err / 65536, dopp_err / 65536, peak, ratio))

    def filter_run(self, restart, restart_all, tag):
        unit = fp32.Unit()
        cov = self.cov
        if None in cov:
            raise ValueError("the covariance store has words never written")

        def p(i, j):
            return cov[8 * i + j]

        def row(r):
            return cov[64 + 8 * r:72 + 8 * r]

        def correction(c, k):
            if restart_all:
                return fp32.ZERO
            return self.grid[self.correction_word(c, k)]

        x = [fp32.ZERO] * 8

        # Set constants
        bin_float = unit.i2f(self.bin_step, 0)
        dt2 = unit.fma(self.dt, fp32.TWO, fp32.ZERO)

        # Update on every new measurement
        done = skipped = 0
        processed = 0
        for c in range(CHANNELS):
            if not (self.new_meas >> c) & 1:
                continue
            processed |= 1 << c
            code_err, dopp_err, length = self.meas[c]
            for k in range(2):
                h = row(2 * c + k)
                noise = self.r_code if k == 0 else self.r_dopp
                if k == 0:
                    z = unit.i2f(code_err, 16)
                else:
                    z = unit.fma(unit.i2f(dopp_err, 16), bin_float, fp32.ZERO)
                z1 = unit.fma(correction(c, k), fp32.neg(INV[length]), z)
                v = [unit.dot([p(i, j) for j in range(8)], h, fp32.ZERO) for i in range(8)]
                s = unit.dot(h, v, noise)
                y = z1
                for j in range(8):
                    y = unit.fma(fp32.neg(h[j]), x[j], y)
                if not fp32.valid_variance(s):
                    skipped += 1
                    self.skip_count = min(self.skip_count + 1, 0xFFFF)
                    self.log.append("  filter: channel %d update %d skipped, S %08x" % (c, k, s))
                    continue
                r = fp32.seed(s)
                for _ in range(2):
                    t = unit.fma(fp32.neg(s), r, fp32.TWO)
                    r = unit.fma(r, t, fp32.ZERO)
                gain = [unit.fma(v[i], r, fp32.ZERO) for i in range(8)]
                for i in range(8):
                    x[i] = unit.fma(gain[i], y, x[i])
                for i in range(8):
                    for j in range(i, 8):
                        value = unit.fma(fp32.neg(gain[i]), v[j], p(i, j))
                        cov[8 * i + j] = value
                        cov[8 * j + i] = value
                done += 1

        # Clear the flags of the channels taken
        self.new_meas &= ~processed

        # Propagate P
        old = list(cov[:64])
        for i in range(4):
            for j in range(4):
                b_new = unit.fma(self.dt, old[8 * (4 + i) + 4 + j], old[8 * i + 4 + j])
                cov[8 * i + 4 + j] = b_new
                cov[8 * (4 + j) + i] = b_new
                if j >= i:
                    a = old[8 * i + j]
                    if i == j:
                        a = unit.fma(self.q[i], fp32.ONE, a)
                    a = unit.fma(self.dt, old[8 * j + 4 + i], a)
                    a = unit.fma(self.dt, b_new, a)
                    cov[8 * i + j] = a
                    cov[8 * j + i] = a
        for i in range(4):
            for j in range(i, 4):
                value = old[8 * (4 + i) + 4 + j]
                if i == j:
                    value = unit.fma(self.q[4 + i], fp32.ONE, value)
                cov[8 * (4 + i) + 4 + j] = value
                cov[8 * (4 + j) + 4 + i] = value

        # Project the correction two blocks ahead
        u = [unit.fma(dt2, x[4 + i], x[i]) for i in range(4)] + x[4:8]

        # Write the output set and the carried corrections
        next_area = (self.active + 1) % 3
        output_area = (self.active + 2) % 3
        for c in range(CHANNELS):
            gc = unit.dot(row(2 * c), u, fp32.ZERO)
            gd = unit.dot(row(2 * c + 1), u, fp32.ZERO)
            phase, rate, freq, cphase = (self.grid[self.set_word(next_area, c, w)] for w in range(4))
            if None in (phase, rate, freq, cphase):
                raise ValueError("prediction set %d of channel %d was never written" % (next_area, c))
            phase = (phase + 2 * rate + unit.f2i(gc, 21)) % SET_MODULUS
            rate = (rate + unit.f2i(unit.fma(gd, fp32.K770, fp32.ZERO), 0)) & 0xFFFFFFFF
            freq = (freq + unit.f2i(gd, 0)) & 0xFFFFFFFF
            for w, value in enumerate((phase, rate, freq, cphase)):
                self.grid[self.set_word(output_area, c, w)] = value
            weight = unit.i2f(self.nc[c] + 1, 0)
            for k, g in enumerate((gc, gd)):
                previous = fp32.ZERO if restart[c] or restart_all else self.grid[self.correction_word(c, k)]
                self.grid[self.correction_word(c, k)] = unit.fma(weight, g, previous)

        # Report
        self.update_count = done
        self.fma_flags |= unit.flags
        word0 = (FILTER << 28) | (done << 23) | (skipped << 18) | (unit.flags << 14) | tag
        self.send([word0, 0], [0xFFFFFFFF, 0])
        self.log.append("  filter: %d updates, %d skipped, flags %x, x %s" % (
            done, skipped, unit.flags, " ".join("%.4g" % fp32.to_float(value) for value in x)))
