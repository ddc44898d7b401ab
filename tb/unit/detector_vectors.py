#!/usr/bin/env python3
"""Write detector cases from the reference model.

Each case is 104 hex words, one a line: the lock ratio, the 3*LANES power
words (bin 0 first), then peak bin, peak lane, code_err, dopp_err, peak and
lock.

Usage: detector_vectors.py OUT_FILE [COUNT] [SEED]
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import vector_tracker_model as vt  # noqa: E402

LANES = 32
FULL = 0xFFFFFFFF


def grid_for(rng, pattern):
    scale = rng.choice([1000, FULL, 3])
    words = [rng.randint(0, scale) for _ in range(3 * LANES)]
    b = rng.randrange(3)
    lane = rng.randrange(LANES)
    kind = pattern % 10
    if kind == 0:
        lane = rng.choice([0, LANES - 1])
    elif kind == 1:
        b = rng.choice([0, 2])
    elif kind == 2:
        return [0] * (3 * LANES)
    elif kind == 3:
        words = [rng.randint(0, 2)] * (3 * LANES)
        for k in rng.sample(range(3 * LANES), 3):
            words[k] = 77
        return words
    elif kind == 4:
        return [FULL - rng.randint(0, 1) for _ in range(3 * LANES)]
    elif kind == 5:
        peak = rng.randint(1, FULL)
        words[b * LANES + lane] = peak
        for db, dl in ((0, -1), (0, 1), (-1, 0), (1, 0)):
            if 0 <= b + db < 3 and 0 <= lane + dl < LANES:
                words[(b + db) * LANES + lane + dl] = peak
        return words
    peak = rng.randint(2_000_000, FULL)
    words[b * LANES + lane] = peak
    for db, dl in ((0, -1), (0, 1), (-1, 0), (1, 0)):
        if 0 <= b + db < 3 and 0 <= lane + dl < LANES:
            words[(b + db) * LANES + lane + dl] = rng.randint(0, peak)
    return words


def ratio_for(rng, words):
    total = sum(words)
    peak = max(words)
    if total == peak or rng.random() < 0.3:
        return rng.randrange(256)
    threshold = peak * (3 * LANES - 1) * 16 // (total - peak)
    return min(255, threshold + rng.randint(0, 1)) if threshold < 256 else rng.randrange(256)


def main():
    out = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 200
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    with open(out, "w") as f:
        for pattern in range(count):
            words = grid_for(rng, pattern)
            ratio = ratio_for(rng, words)
            powers = [words[b * LANES:(b + 1) * LANES] for b in range(3)]
            b, lane, code, dopp, peak, lock = vt.detect(powers, LANES, ratio)
            for value in [ratio] + words + [b, lane, code & FULL, dopp & FULL, peak, int(lock)]:
                f.write("%08x\n" % value)
    print("detector_vectors: %d cases in %s" % (count, out))


if __name__ == "__main__":
    main()
