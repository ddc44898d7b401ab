#!/usr/bin/env python3
"""Write one filter run for the kalman_filter unit testbench.

The inputs are drawn at random (the seed picks the variant) and the expected
covariance store, grid words and packet come from the reference model's
filter program. The output is one file of 1,024 hex words:

    0    covariance store before the run (256 words)
    256  grid words 72*32 to 72*32+167 before the run
    424  DT, R_CODE, R_DOPP, BIN_STEP, then Q0 to Q7 at 428
    436  new-measurement flags, active set, nc (two words), restart flags,
         restart of all sums, epoch tag
    443  code_err[12], dopp_err[12] at 455, N[12] at 467
    512  covariance store after the run
    768  grid words after the run
    936  packet word 0, SKIP_COUNT, UPDATE_COUNT, FMA_FLAGS

Usage: kalman_case.py OUT_FILE [SEED]
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import fp32  # noqa: E402
from model.vector_tracker_model import Engine  # noqa: E402

LANES = 32
SET_BASE = 72 * LANES
GRID_SPAN = 168


def word(value):
    return fp32.from_float(value)


def main():
    out_file = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    engine = Engine(LANES)

    # Covariance, symmetric or not
    for i in range(8):
        for j in range(8):
            if i == j:
                value = rng.uniform(50.0, 400.0) if i < 4 else rng.uniform(0.5, 5.0)
            else:
                value = rng.uniform(-3.0, 3.0)
            engine.cov[8 * i + j] = word(value)
    for r in range(24):
        scale = 1.0 if r % 2 == 0 else 800.0
        for j in range(8):
            engine.cov[64 + 8 * r + j] = word(rng.uniform(-1.0, 1.0) * scale)

    # Registers
    engine.dt = word(0.001)
    engine.r_code = word(rng.uniform(0.01, 0.1))
    engine.r_dopp = word(rng.uniform(100.0, 1000.0))
    engine.bin_step = rng.randrange(1 << 20, 1 << 22)
    engine.q = [word(rng.uniform(0.0, 0.5)) for _ in range(8)]

    # Measurements
    flags = rng.getrandbits(12) | 0x001
    engine.new_meas = flags
    engine.meas = [(rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 16), 1 << 16),
                    rng.randrange(1, 21)) for _ in range(12)]
    engine.nc = [rng.randrange(0, 20) for _ in range(12)]
    engine.active = rng.randrange(3)
    restart = [rng.random() < 0.3 for _ in range(12)]
    restart_all = False
    tag = rng.getrandbits(8)

    # Prediction sets and carried corrections
    for area in range(3):
        for c in range(12):
            engine.grid[engine.set_word(area, c, 0)] = rng.randrange(2046 << 21)
            engine.grid[engine.set_word(area, c, 1)] = rng.getrandbits(32)
            engine.grid[engine.set_word(area, c, 2)] = rng.getrandbits(32)
            engine.grid[engine.set_word(area, c, 3)] = rng.getrandbits(32)
    for c in range(12):
        for k in range(2):
            engine.grid[engine.correction_word(c, k)] = word(rng.uniform(-0.05, 0.05))
    for n in range(SET_BASE + 144 + 24, SET_BASE + GRID_SPAN):
        engine.grid[n] = rng.getrandbits(32)

    # Variants
    variant = seed % 5
    if variant == 1:
        engine.new_meas = 0xFFF
        engine.r_dopp = word(-1.0e9)
    elif variant == 2:
        engine.new_meas = 0xFFF
        restart_all = True
    elif variant == 3:
        engine.cov[64 + 8 * 5 + 2] = fp32.INF
        engine.cov[64 + 8 * 9 + 1] = 0x00012345
        engine.cov[64 + 8 * 14 + 6] = word(1.0e30)
    elif variant == 4:
        engine.new_meas = 0
    else:
        # Every update valid: a symmetric P with a strong diagonal
        engine.new_meas = 0xFFF
        for i in range(8):
            for j in range(i + 1, 8):
                value = word(rng.uniform(-0.05, 0.05))
                engine.cov[8 * i + j] = value
                engine.cov[8 * j + i] = value
        for r in range(24):
            for j in range(8):
                engine.cov[64 + 8 * r + j] = word(rng.uniform(-1.0, 1.0) * (1.0 if r % 2 == 0 else 0.01))
    engine.fma_flags = 0
    flags = engine.new_meas

    before_cov = list(engine.cov)
    before_grid = engine.grid[SET_BASE:SET_BASE + GRID_SPAN]
    engine.filter_run(restart, restart_all, tag)
    after_cov = list(engine.cov)
    after_grid = engine.grid[SET_BASE:SET_BASE + GRID_SPAN]
    packet = engine.packets[-1] if engine.packets else None
    word0 = packet[0][0] if isinstance(packet[0], list) else packet[0]

    nc_bits = 0
    for c in range(12):
        nc_bits |= engine.nc[c] << (5 * c)
    words = [0] * 1024
    words[0:256] = before_cov
    words[256:256 + GRID_SPAN] = before_grid
    words[424:428] = [engine.dt, engine.r_code, engine.r_dopp, engine.bin_step]
    words[428:436] = engine.q
    words[436:443] = [flags, engine.active, nc_bits & 0xFFFFFFFF, nc_bits >> 32,
                      sum(int(r) << c for c, r in enumerate(restart)), int(restart_all), tag]
    words[443:455] = [m[0] & 0xFFFFFFFF for m in engine.meas]
    words[455:467] = [m[1] & 0xFFFFFFFF for m in engine.meas]
    words[467:479] = [m[2] for m in engine.meas]
    words[512:768] = after_cov
    words[768:768 + GRID_SPAN] = after_grid
    words[936:940] = [word0, engine.skip_count, engine.update_count, engine.fma_flags]
    with open(out_file, "w", encoding="ascii") as handle:
        for value in words:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")
    print(f"kalman_case: seed {seed}, variant {variant}, flags {flags:03x}, "
          f"{engine.update_count} updates, skips {engine.skip_count}, "
          f"FMA flags {engine.fma_flags:x}, written to {out_file}")


if __name__ == "__main__":
    main()
