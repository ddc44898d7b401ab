#!/usr/bin/env python3
"""False locks on noise at the LOCK_RATIO reset value"""

import argparse
import math
import time

import numpy as np

LOCK_RATIO = 0xFF
LANES = 32
CELLS = 3 * LANES
CHANNELS = 12
SUMS_MS = (1, 2, 20)

# The cells are taken as independent. The half-chip lanes overlap by half a
# chip, so neighbouring cells of a real grid are correlated, and the true
# rate on noise is somewhat higher than these figures.


def threshold():
    """Fraction of the grid's total that a cell must exceed to pass the lock test alone.

    Pk * (CELLS - 1) * 16 > LOCK_RATIO * (S - Pk) is Pk / S > u0.
    """
    ratio = LOCK_RATIO / (16.0 * (CELLS - 1))
    return ratio / (1.0 + ratio)


def beta_tail(x, a, b):
    """P(Beta(a, b) > x) for whole a and b, as a binomial sum."""
    n = a + b - 1
    total = 0.0
    for j in range(a):
        total += math.exp(math.lgamma(n + 1) - math.lgamma(j + 1) - math.lgamma(n - j + 1)
                          + j * math.log(x) + (n - j) * math.log1p(-x))
    return total


def beta_density(u, a, b):
    log_norm = math.lgamma(a + b) - math.lgamma(a) - math.lgamma(b)
    return np.exp(log_norm + (a - 1) * np.log(u) + (b - 1) * np.log1p(-u))


def pair_probability(n, u0, points=4001):
    """P(two given cells both pass), by Simpson's rule over the first cell's share.

    The shares of a grid of Gamma(n) cells are Dirichlet(n, ..., n). With the
    first share u, the second share over 1 - u is Beta(n, (CELLS - 2) n).
    """
    if 2 * u0 >= 1.0:
        return 0.0
    u = np.linspace(u0, 1.0 - u0, points)
    inner = np.array([beta_tail(min(u0 / (1.0 - value), 1.0 - 1e-15), n, (CELLS - 2) * n) for value in u])
    values = beta_density(u, n, (CELLS - 1) * n) * inner
    step = (u[-1] - u[0]) / (points - 1)
    return step / 3.0 * (values[0] + values[-1] + 4.0 * values[1:-1:2].sum() + 2.0 * values[2:-1:2].sum())


def closed_form(n):
    """Probability that a detection on noise passes, with the terms of its Bonferroni bounds.

    A detection passes when any cell passes alone, since the peak then
    passes too. With one cell's probability p1 and the pairs' sum s2, the
    probability lies between 96 p1 - s2 and 96 p1.
    """
    u0 = threshold()
    single = beta_tail(u0, n, (CELLS - 1) * n)
    if n == 1:
        # Take the whole inclusion-exclusion sum: the shares are uniform
        # spacings, so k given cells all exceed u0 with probability
        # (1 - k u0)^(CELLS - 1)
        probability = 0.0
        for k in range(1, int(1.0 / u0) + 1):
            probability += (-1) ** (k + 1) * math.comb(CELLS, k) * (1.0 - k * u0) ** (CELLS - 1)
        pairs = math.comb(CELLS, 2) * (1.0 - 2.0 * u0) ** (CELLS - 1)
    else:
        pairs = math.comb(CELLS, 2) * pair_probability(n, u0)
        probability = CELLS * single - pairs
    return single, CELLS * single, pairs, probability


def exact_test(cells):
    """The detector's lock test on each row of cells, in floating point."""
    peak = cells.max(axis=1)
    total = cells.sum(axis=1)
    return peak * (CELLS - 1) * 16 > LOCK_RATIO * (total - peak)


def monte_carlo(n, detections, rng, chunk=50000):
    """Count the detections whose lock test passes, and estimate the same
    probability by conditioning on the other cells.

    The conditional estimate draws the other 95 cells, takes the exact
    Gamma(n) tail of one cell above u0 / (1 - u0) times their sum, and
    multiplies by the cell count. Those cells are drawn with the scale
    1 - u0 and weighted back, since a pass needs their sum well below its
    mean. The estimate stays usable where no plain count can see an event.
    """
    u0 = threshold()
    factor = u0 / (1.0 - u0)
    scale = 1.0 - u0
    shape = (CELLS - 1) * n
    passed = 0
    conditional = 0.0
    done = 0
    while done < detections:
        size = min(chunk, detections - done)
        cells = rng.gamma(n, 1.0, size=(size, CELLS))
        passed += int(exact_test(cells).sum())

        # Tail of one cell above the others' sum, weighted back to unit scale
        others = rng.gamma(n, scale, size=(size, CELLS - 1)).sum(axis=1)
        x = factor * others
        tail = np.zeros(size)
        term = np.ones(size)
        for j in range(n):
            tail += term
            term = term * x / (j + 1)
        log_weight = shape * math.log(scale) + others * (1.0 / scale - 1.0) - x
        conditional += CELLS * (tail * np.exp(log_weight)).sum()
        done += size
    return passed, conditional / detections


def main():
    parser = argparse.ArgumentParser(description="False-lock probability of the lock test on noise alone.")
    parser.add_argument("--detections", type=int, default=2000000, help="Monte Carlo detections for each sum")
    parser.add_argument("--seed", type=int, default=21, help="Monte Carlo seed")
    args = parser.parse_args()

    u0 = threshold()
    print("lock test Pk * %d * 16 > %d * (S - Pk) on %d independent cells, %d lanes" % (
        CELLS - 1, LOCK_RATIO, CELLS, LANES))
    print("a cell passes alone above %.5f of S, %.4f times the mean of the others" % (
        u0, LOCK_RATIO / 16.0))
    print("cell powers on noise: chi-square with 2N degrees of freedom, Gamma(N) with unit scale")
    print("", flush=True)

    rng = np.random.default_rng(args.seed)
    rows = []
    for n in SUMS_MS:
        began = time.time()
        single, first, pairs, probability = closed_form(n)
        passed, conditional = monte_carlo(n, args.detections, rng)
        rows.append((n, probability, passed, conditional))
        print("N = %2d ms: one cell %.3e, detection %.3e (bounds %.3e to %.3e), Monte Carlo %d of %d, "
              "conditional %.3e, %.1f s" % (n, single, probability, first - pairs, first, passed, args.detections,
                                             conditional, time.time() - began), flush=True)

    print("")
    print("%5s %12s %12s %16s %12s %16s %16s" % (
        "N ms", "closed form", "Monte Carlo", "MC 95% range", "conditional", "per s, 1/ms", "per s, 1/N ms"))
    for n, probability, passed, conditional in rows:
        if passed:
            spread = 1.96 * math.sqrt(passed)
            low = (passed - spread) / args.detections
            high = (passed + spread) / args.detections
            counted = "%.3e" % (passed / args.detections)
            band = "%.1e-%.1e" % (max(low, 0.0), high)
        else:
            counted = "0"
            band = "< %.1e" % (3.0 / args.detections)
        print("%5d %12.3e %12s %16s %12.3e %16.3e %16.3e" % (
            n, probability, counted, band, conditional, probability * CHANNELS * 1000,
            probability * CHANNELS * 1000 / n))
    print("")
    print("per s: false locks a second with %d channels, one detection each a millisecond (1/ms) or one at "
          "the end of each N ms sum (1/N ms)" % CHANNELS)


if __name__ == "__main__":
    main()
