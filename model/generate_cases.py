#!/usr/bin/env python3
"""Test case generator"""

import argparse
import sys
import time
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import numpy as np

from model import fp32
from model import scenario as sc
from model import vector_tracker_model as vt

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

STATUS_READ_MASK = 0x0000000E
RUN_READS = [vt.LOCK, vt.NEW_MEAS, vt.UPDATE_COUNT, vt.SKIP_COUNT, vt.EPOCH_COUNT, vt.CTRL, vt.STATUS]
FINAL_REGISTERS = [vt.ID, vt.CTRL, vt.STATUS, vt.CHAN_EN] + [vt.CHAN_CFG + 4 * c for c in range(12)] + [
    vt.BIN_STEP, vt.LOCK_RATIO, vt.LOCK, vt.NEW_MEAS, vt.DROP_COUNT, vt.SKIP_COUNT, vt.FMA_FLAGS,
    vt.EPOCH_COUNT, vt.DT, vt.R_CODE, vt.R_DOPP, vt.UPDATE_COUNT] + [vt.Q_BASE + 4 * i for i in range(8)]


# Time-base shifts, in samples, whose interval is surely in or out of range
# A shift of s samples moves the interval by s * 79,077 / 4,096 cycles. Ten
# cycles are kept clear of the 150-cycle tolerance for the toggle's
# synchroniser and the clock phases.
SHIFT_CYCLES = vt.NOMINAL_INTERVAL / vt.BLOCK
SHIFT_IN_RANGE = int((vt.INTERVAL_TOLERANCE - 10) / SHIFT_CYCLES)
SHIFT_OUT_OF_RANGE = int((vt.INTERVAL_TOLERANCE + 10) / SHIFT_CYCLES) + 1


class Epoch:
    """One block of the run and what precedes it in the sample stream."""

    def __init__(self, signal_on=True, reset_at=None, reset_cycles=2, idle_cycles=vt.CAPTURE_START_EDGE - 1):
        self.signal_on = signal_on
        self.reset_at = reset_at
        self.reset_cycles = reset_cycles
        self.idle_cycles = idle_cycles


class Case:
    """A scenario: host setup, blocks, host actions and the model's results."""

    def __init__(self, name, seed, lanes=vt.DEFAULT_LANES):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.engine = vt.Engine(lanes=lanes)
        self.host = sc.HostSetup()
        self.epochs = []
        self.actions = {}
        self.block_source = None
        self.stream = []
        self.events = []
        self.absolute = 0
        self.extra_reads = []

    def after_epoch(self, index, action):
        """Call action(engine) after epoch index; it returns [('W'|'R', addr, data, mask)]."""
        self.actions.setdefault(index, []).append(action)

    def run(self):
        engine = self.engine
        for addr, data in self.host.writes:
            engine.write(addr, data)

        for index, epoch in enumerate(self.epochs):
            sample_reset = False
            interval_bad = False

            # Discard a partial block at a sample-domain reset
            if epoch.reset_at is not None:
                # The sample after the idle cycles meets the edge after them
                if epoch.idle_cycles + 1 < vt.CAPTURE_START_EDGE:
                    raise ValueError("%d idle cycles present a sample before the capture starts" % epoch.idle_cycles)
                partial = self.block_source(self.absolute, epoch.reset_at, index, epoch)
                self.stream.append(partial)
                start = sum(len(part) for part in self.stream)
                self.events.append("SAMPLE_RESET %d %d %d" % (start, epoch.reset_cycles, epoch.idle_cycles))
                shift = epoch.reset_at + epoch.reset_cycles + epoch.idle_cycles
                self.absolute += shift
                sample_reset = True
                if SHIFT_IN_RANGE < shift < SHIFT_OUT_OF_RANGE:
                    raise ValueError("a shift of %d samples gives an uncertain interval" % shift)
                interval_bad = shift >= SHIFT_OUT_OF_RANGE

            block = self.block_source(self.absolute, vt.BLOCK, index, epoch)
            self.stream.append(block)
            engine.epoch(block, sample_reset=sample_reset, interval_bad=interval_bad)
            self.absolute += vt.BLOCK
            last_packet = len(engine.packets) - 1
            self.check_last_packet(index, engine.packets[last_packet][0][0])

            # Read the run registers, then do the host's actions
            for addr in RUN_READS:
                mask = STATUS_READ_MASK if addr == vt.STATUS else 0xFFFFFFFF
                self.events.append("AFTER_PACKET %d R %04x %08x %08x" % (
                    last_packet, addr, engine.read(addr), mask))
            for action in self.actions.get(index, []):
                for kind, addr, data, mask in action(engine):
                    if kind == "W":
                        engine.write(addr, data)
                        self.events.append("AFTER_PACKET %d W %04x %08x" % (last_packet, addr, data))
                    else:
                        self.events.append("AFTER_PACKET %d R %04x %08x %08x" % (
                            last_packet, addr, engine.read(addr), mask))

    def check_last_packet(self, index, word0):
        """Host actions must follow the epoch's last work: a filter packet or channel 11's detection."""
        kind = word0 >> 28
        if kind == vt.FILTER or (kind == vt.DETECTION and (word0 >> 24) & 0xF == 11):
            return
        raise ValueError("epoch %d of %s ends on packet %08x" % (index, self.name, word0))

    def final_reads(self):
        engine = self.engine
        reads = []
        for addr in FINAL_REGISTERS:
            mask = 0x3F if addr == vt.STATUS else 0xFFFFFFFF
            reads.append((addr, engine.read(addr), mask))
        for n in range(engine.set_base, engine.correction_base + 24):
            if engine.grid[n] is not None:
                reads.append((vt.GRID_BASE + 4 * n, engine.grid[n], 0xFFFFFFFF))
        for n in self.extra_reads:
            reads.append((vt.GRID_BASE + 4 * n, engine.grid[n], 0xFFFFFFFF))
        for m in range(vt.COV_WORDS):
            if engine.cov[m] is not None:
                reads.append((vt.COV_BASE + 4 * m, engine.cov[m], 0xFFFFFFFF))
        return reads

    def write_files(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        engine = self.engine
        samples = np.concatenate(self.stream)
        packets = engine.packets
        words = sum(len(packet[0]) for packet in packets)
        reads = self.final_reads()
        grid = [(vt.GRID_BASE + 4 * n, engine.grid[n], 0xFFFFFFFF) for n in range(engine.set_base)]

        with open(directory / "apb_init.txt", "w") as handle:
            for addr, data in self.host.writes:
                handle.write("W %04x %08x\n" % (addr, data))
        with open(directory / "samples.hex", "w") as handle:
            handle.write("".join("%x\n" % value for value in samples))
        with open(directory / "events.txt", "w") as handle:
            handle.write("".join(line + "\n" for line in self.events))
        with open(directory / "expect_packets.txt", "w") as handle:
            for packet, mask in packets:
                for index, word in enumerate(packet):
                    handle.write("%08x %08x %d\n" % (word, mask[index], index == len(packet) - 1))
        with open(directory / "expect_reads.txt", "w") as handle:
            handle.write("".join("R %04x %08x %08x\n" % read for read in reads))
        with open(directory / "expect_grid.txt", "w") as handle:
            handle.write("".join("R %04x %08x %08x\n" % read for read in grid))

        # Allow 1.2 ms a block, the setup writes and the final reads
        transfers = len(self.host.writes) + len(self.events) + len(reads) + len(grid)
        timeout_us = int(len(samples) / sc.SAMPLE_HZ * 1e6 * 1.2 + transfers * 0.5 + 2000)
        sizes = [
            ("epochs", len(self.epochs)), ("samples", len(samples)), ("packets", len(packets)),
            ("words", words), ("init_writes", len(self.host.writes)), ("events", len(self.events)),
            ("reads", len(reads)), ("grid_reads", len(grid)), ("timeout_us", timeout_us),
        ]
        with open(directory / "case.txt", "w") as handle:
            handle.write("".join("%s %d\n" % item for item in sizes))
        with open(directory / "model.log", "w") as handle:
            handle.write("".join(line + "\n" for line in engine.log))


# Common setup

def tracking_setup(case, noncoh, satellites, receiver, filter_enable=True):
    host = case.host
    for slot, satellite in enumerate(satellites):
        host.code_slot(slot, satellite.prn)
    host.channels(list(range(12)), noncoh)
    host.filter_settings(sc.BIN_HZ, sc.LOCK_RATIO, fp32.from_float(sc.R_CODE), fp32.from_float(sc.R_DOPP),
                         sc.floats(sc.Q_BLOCK))
    rows = []
    for satellite in satellites:
        rows += sc.floats(satellite.code_row()) + sc.floats(satellite.doppler_row())
    host.covariance(sc.diagonal(sc.P_START), rows)
    for area, start in ((0, 0), (1, vt.BLOCK)):
        for c, satellite in enumerate(satellites):
            host.prediction_set(case.engine, area, c, satellite.predicted_set(start))
    host.write(vt.CTRL, 7 if filter_enable else 3)

    def source(start, count, index, epoch):
        return sc.signal_block(case.rng, satellites, receiver, start, count, signal_on=epoch.signal_on)

    case.block_source = source


def default_receiver():
    return sc.Receiver(position=[30.0, -20.0, 40.0], bias=250.0, velocity=[0.8, -0.5, 0.3], drift=0.4)


# Scenarios

def workload(lanes=vt.DEFAULT_LANES):
    case = Case("workload", seed=1, lanes=lanes)
    satellites = sc.constellation(case.rng)
    tracking_setup(case, [1] * 12, satellites, default_receiver())
    case.epochs = [Epoch() for _ in range(3)]
    return case


def mixed(lanes=vt.DEFAULT_LANES):
    case = Case("mixed", seed=2, lanes=lanes)
    satellites = sc.constellation(case.rng)
    tracking_setup(case, [1, 3] * 6, satellites, default_receiver())
    case.epochs = [Epoch(), Epoch(signal_on=False), Epoch(signal_on=False), Epoch(), Epoch(), Epoch()]
    return case


def full_scale(lanes=vt.DEFAULT_LANES):
    case = Case("full_scale", seed=4, lanes=lanes)
    engine = case.engine
    host = case.host
    satellites = sc.constellation(case.rng)

    # Channels 0 to 4 track the full-scale signal of PRN 1 in slot 0
    slots = [0, 0, 0, 0, 0] + list(range(5, 12))
    for slot in sorted(set(slots)):
        host.code_slot(slot, satellites[slot].prn)
    noncoh = [2, 1, 2, 1, 20] + [1] * 7
    host.channels(slots, noncoh)
    host.filter_settings(sc.BIN_HZ, sc.LOCK_RATIO, fp32.from_float(sc.R_CODE), fp32.from_float(sc.R_DOPP),
                         sc.floats(sc.Q_BLOCK))
    reference = satellites[0].predicted_set(0)
    bin_step = int(round(sc.BIN_HZ * sc.FREQ_UNITS_PER_HZ))

    # Channel 3 sits one half-chip early and half a bin low
    shifted = [(reference[0] + (1 << 21)) % vt.SET_MODULUS, reference[1],
               (reference[2] - bin_step // 2) & 0xFFFFFFFF, reference[3]]
    for area in (0, 1):
        for c in range(12):
            if c < 5:
                words = shifted if c == 3 else reference
            else:
                words = satellites[c].predicted_set(vt.BLOCK * area)
            host.prediction_set(engine, area, c, words)
    host.write(vt.CTRL, 3)

    code_bits = None

    def source(start, count, index, epoch):
        nonlocal code_bits
        if code_bits is None:
            code_bits = engine.code_bits(0)
        return sc.matched_block(code_bits, reference)

    case.block_source = source
    case.epochs = [Epoch() for _ in range(2)]

    # Preload channel 2's power words so that the next block saturates them
    # The lanes are counted from the prompt lane, so that the preloaded words
    # stay two to five half-chips off the peak at any lane count.
    def preload(engine):
        values = {(1, 4): 0xFFFF0000, (1, 3): 0xFA000000, (1, 5): 0xFFFFFFFF, (1, 2): 0x12345678,
                  (0, 4): 0xFFFFFFF0, (2, 4): 0xFFFFFFF0}
        actions = []
        for (b, offset), value in sorted(values.items()):
            lane = engine.lanes // 2 + offset
            addr = vt.GRID_BASE + 4 * (engine.power_base + engine.cell(2, b, lane))
            actions.append(("W", addr, value, 0))
        return actions

    case.after_epoch(0, preload)

    # Check the two-block sum of channel 4, which never completes
    case.extra_reads = [engine.power_base + engine.cell(4, b, lane) for b in range(3) for lane in range(engine.lanes)]
    return case


def filter_exceptions(case, satellites):
    """Directed special values in the filter's settings, P and measurement rows."""
    host = case.host
    rows = {}
    for c, satellite in enumerate(satellites):
        rows[2 * c] = sc.floats(satellite.code_row())
        rows[2 * c + 1] = sc.floats(satellite.doppler_row())
    rows[0] = [fp32.ZERO] * 7 + [fp32.NEG_ZERO]
    # Scale channel 0's Doppler row so that the first update's S falls in
    # seed entry 99, which no other case reaches
    rows[1] = sc.floats([3.88 * value for value in satellites[0].doppler_row()])
    rows[2][0] = 0x00400000
    rows[2][3] = 0x80000001
    rows[5][4] = fp32.from_float(1e30)
    rows[17][4] = fp32.from_float(-1e30)
    rows[6] = [fp32.from_float(1e-25)] * 4 + [fp32.ZERO] * 4
    rows[11][2] = 0x7F800001
    rows[12][1] = fp32.INF
    rows[15][7] = fp32.from_float(3e38)
    p_words = sc.diagonal(sc.P_START)
    p_words[1] = p_words[8] = 0x00000001
    p_words[8 * 2 + 5] = p_words[8 * 5 + 2] = fp32.NEG_ZERO
    setup = [(addr, data) for addr, data in host.writes if not vt.COV_BASE <= addr < vt.COV_BASE + 1024]
    control = setup.pop()
    host.writes = setup
    host.write(vt.R_CODE, 0x00000010)
    host.covariance(p_words, [word for r in range(24) for word in rows[r]])
    host.write(*control)


def timebase(lanes=vt.DEFAULT_LANES):
    case = Case("timebase", seed=6, lanes=lanes)
    satellites = sc.constellation(case.rng)
    tracking_setup(case, [1] * 12, satellites, default_receiver())
    filter_exceptions(case, satellites)
    case.epochs = [Epoch(), Epoch(reset_at=1500), Epoch(reset_at=2, reset_cycles=1), Epoch()]

    # Give channel 5 a set at phase and rate 0 in the area that the first
    # filter run reads, so that its negative code correction wraps the phase
    # below 0. Epoch 1 runs on that area after a break, and no channel locks
    # there.
    control = case.host.writes.pop()
    case.host.prediction_set(case.engine, 1, 5, [0, 0] + satellites[5].predicted_set(vt.BLOCK)[2:])
    case.host.write(*control)

    # Make the clock-bias variance negative, then put a NaN and an infinity into P and Q
    # The host writes new sets after every break, so the filter's output
    # never reaches the passes and these values change no detection.
    def negative_variance(engine):
        return [("W", vt.COV_BASE + 4 * 27, fp32.from_float(-1e6), 0)]

    def nan_and_infinity(engine):
        return [("W", vt.COV_BASE + 4 * 63, 0x7FA00000, 0), ("W", vt.Q_BASE, fp32.INF, 0),
                ("W", vt.FMA_FLAGS, 0xF, 0), ("R", vt.FMA_FLAGS, 0, 0xFFFFFFFF)]

    # Write new sets for the next two blocks and enable the filter again
    def new_sets(engine):
        actions = [("R", vt.CTRL, 0, 0xFFFFFFFF), ("R", vt.STATUS, 0, 0x0000000E),
                   ("W", vt.STATUS, 2, 0)]
        for step, area in enumerate((engine.active, (engine.active + 1) % 3)):
            start = case.absolute + vt.BLOCK * step
            for c, satellite in enumerate(satellites):
                for w, value in enumerate(satellite.predicted_set(start)):
                    actions.append(("W", vt.GRID_BASE + 4 * engine.set_word(area, c, w), value, 0))
        if engine.epoch_count == 3:
            # Channel 0's phase and rate at their tops in the set that the
            # last filter run reads, so its phase needs three reductions
            area = (engine.active + 1) % 3
            actions.append(("W", vt.GRID_BASE + 4 * engine.set_word(area, 0, 0), 0xFFBFFFFF, 0))
            actions.append(("W", vt.GRID_BASE + 4 * engine.set_word(area, 0, 1), 0xFFFFFFFF, 0))
        actions.append(("W", vt.CTRL, 7, 0))
        return actions

    # Read back the first run's output sets and carried corrections, which
    # the sets written after the breaks replace
    def first_run_output(engine):
        area = (engine.active + 2) % 3
        words = [engine.set_word(area, c, w) for c in range(vt.CHANNELS) for w in range(4)]
        words += [engine.correction_word(c, k) for c in range(vt.CHANNELS) for k in range(2)]
        return [("R", vt.GRID_BASE + 4 * n, 0, 0xFFFFFFFF) for n in words]

    case.after_epoch(0, first_run_output)
    case.after_epoch(1, negative_variance)
    case.after_epoch(1, new_sets)
    case.after_epoch(2, nan_and_infinity)
    case.after_epoch(2, new_sets)
    return case


def unit_vectors(directory):
    """Operation vectors for a unit testbench of the fused multiply-add."""
    import random

    rng = random.Random(21)
    specials = [fp32.ZERO, fp32.NEG_ZERO, fp32.ONE, fp32.TWO, 0xBF800000, fp32.INF, fp32.NEG_INF, fp32.NAN,
                0x7FA00000, 0xFFC00001, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF,
                0xFF7FFFFF, 0x3F7FFFFF, 0x3F800001, 0x33800000, 0x0D800000, 0xA6000000]

    def word(low=1, high=254):
        return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)

    lines = []
    for a in specials:
        for b in specials:
            for c in (fp32.ZERO, fp32.NEG_ZERO, fp32.ONE, fp32.NEG_INF, fp32.NAN, 0x00800000, 0x80000001):
                lines.append(("F", a, b, c) + fp32.fma(a, b, c))
    for _ in range(3000):
        a, b = word(60, 190), word(60, 190)
        if rng.random() < 0.3:
            c = fp32.neg(fp32.fma(a, b, fp32.ZERO)[0]) ^ rng.randint(0, 3)
        else:
            c = word(40, 210)
        lines.append(("F", a, b, c) + fp32.fma(a, b, c))
    for _ in range(1000):
        a, b, c = word(), word(), word()
        lines.append(("F", a, b, c) + fp32.fma(a, b, c))
    for _ in range(500):
        x = rng.getrandbits(32) >> rng.randint(0, 31)
        x = x if rng.random() < 0.5 else (-x) & 0xFFFFFFFF
        shift = rng.choice([0, 16, 21, rng.randint(0, 31)])
        lines.append(("I", x, shift, 0) + fp32.i2f(x, shift))
    for f in specials + [word(100, 170) for _ in range(500)]:
        shift = rng.choice([0, 16, 21])
        value, flags = fp32.f2i(f, shift)
        lines.append(("C", f, shift, 0, value & 0xFFFFFFFF, flags))
    for _ in range(300):
        s = word(1, 252) & 0x7FFFFFFF
        lines.append(("S", s, 0, 0, fp32.seed(s), 0))

    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "vectors.txt", "w") as handle:
        handle.write("".join("%s %08x %08x %08x %08x %x\n" % line for line in lines))
    return len(lines)


SCENARIOS = {
    "workload": workload,
    "mixed": mixed,
    "full_scale": full_scale,
    "timebase": timebase,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder (default: tests/cases)")
    parser.add_argument("--lanes", type=int, default=vt.DEFAULT_LANES, choices=vt.LANE_COUNTS,
                        help="correlator lanes of the design (default: %(default)s)")
    parser.add_argument("--verbose", action="store_true", help="print the model's log")
    args = parser.parse_args()

    if not args.names or "fma32" in args.names:
        count = unit_vectors(args.out / "fma32")
        print("fma32: %d unit vectors" % count, flush=True)

    for name in [name for name in args.names if name != "fma32"] or SCENARIOS:
        began = time.time()
        print("case %s: building at %d lanes" % (name, args.lanes), flush=True)
        case = SCENARIOS[name](args.lanes)
        case.run()
        case.write_files(args.out / name)
        engine = case.engine
        if args.verbose:
            print("\n".join(engine.log))
        print("case %s: %d epochs, %d packets, lock %03x, %d updates last run, %d skipped, %.1f s" % (
            name, len(case.epochs), len(engine.packets), engine.lock, engine.update_count,
            engine.skip_count, time.time() - began), flush=True)


if __name__ == "__main__":
    main()
