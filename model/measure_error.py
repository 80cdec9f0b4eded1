#!/usr/bin/env python3
"""NR normalization error"""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nr_demosaic_model as model  # noqa: E402


class Tally:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.differ = 0
        self.below = 0
        self.total_error = 0
        self.max_error = 0

    def add(self, hardware, exact):
        error = hardware - exact
        self.count += 1
        self.total_error += abs(error)
        self.max_error = max(self.max_error, abs(error))
        if error:
            self.differ += 1
        if error < 0:
            self.below += 1

    def merge(self, other):
        self.count += other.count
        self.differ += other.differ
        self.below += other.below
        self.total_error += other.total_error
        self.max_error = max(self.max_error, other.max_error)

    def mean(self):
        return self.total_error / self.count if self.count else 0.0

    def share(self):
        return 100.0 * self.differ / self.count if self.count else 0.0

    def report(self):
        print("%-8s samples %8d  max %d LSB  mean %.5f LSB  differ %.3f %%"
              "  (below exact %d, above %d)"
              % (self.name, self.count, self.max_error, self.mean(),
                 self.share(), self.below, self.differ - self.below))


def round_nearest(value):
    return (value.numerator * 2 + value.denominator) // (2 * value.denominator)


def exact_result(total, numerator, left_weight, previous):
    return round_nearest(Fraction(numerator + left_weight * previous, total))


def hardware_result(total, numerator, left_weight, previous):
    offset, gain = model.normalized_coefficients(total, numerator, left_weight)
    return model.loop_step(offset, gain, previous)


# random tables

def random_tables(rng):
    noise = [rng.randint(0, 255) for _ in range(16)]
    exp = [rng.randint(1, 255)]
    decay = rng.randint(160, 255)
    for _ in range(63):
        exp.append(exp[-1] * decay >> 8)
    return noise, exp


def random_window(rng):
    # Build a ramp with noise and the odd edge, like a patch of a raw frame.
    level = rng.randint(0, 1023)
    slope_y = rng.randint(-40, 40)
    slope_x = rng.randint(-40, 40)
    noise = rng.choice([0, 2, 8, 30, 120])
    edge = rng.choice([None, None, 0, 1, 2, 3])
    step = rng.randint(-600, 600)
    p = {}
    for i in range(-3, 4):
        for j in range(-3, 4):
            value = level + slope_y * i + slope_x * j
            value += rng.randint(-noise, noise)
            if edge is not None and (i, j, i + j, i - j)[edge] > 0:
                value += step
            p[i, j] = model.clip(value)
    return p


# sample populations

def measure_windows(rng, samples):
    tally = Tally("windows")
    settings = model.Settings()
    for n in range(samples):
        if n % 64 == 0:
            if rng.randint(0, 3) == 0:
                settings.noise = model.default_noise_table()
                settings.exp = model.default_exp_table()
            else:
                settings.noise, settings.exp = random_tables(rng)
        candidates = rng.randint(model.CANDIDATES_MIN, model.CANDIDATES_MAX)
        p = random_window(rng)
        centre_weight, weights = model.nr_weights(p, settings, candidates)
        total, numerator, left_weight = model.weight_sums(p, centre_weight,
                                                          weights)
        if total == 0:
            continue
        previous = model.clip(p[0, -2] + rng.randint(-8, 8))
        tally.add(hardware_result(total, numerator, left_weight, previous),
                  exact_result(total, numerator, left_weight, previous))
    return tally


def measure_weights(rng, samples):
    tally = Tally("weights")
    for _ in range(samples):
        candidates = rng.randint(model.CANDIDATES_MIN, model.CANDIDATES_MAX)
        centre_weight = rng.randint(1, 255)
        weights = [rng.choice([0, rng.randint(0, 255)])
                   for _ in range(candidates)]
        values = [rng.randint(0, 1023) for _ in range(candidates + 1)]
        total = centre_weight + sum(weights)
        numerator = centre_weight * values[0]
        for k in range(1, candidates):
            numerator += weights[k] * values[k + 1]
        previous = rng.randint(0, 1023)
        tally.add(hardware_result(total, numerator, weights[0], previous),
                  exact_result(total, numerator, weights[0], previous))
    return tally


def measure_frames(rng, frames):
    """Run whole lines through the loop, hardware and exact each on its own."""
    tally = Tally("frames")
    width, height = 64, 8
    for _ in range(frames):
        settings = model.Settings(width=width, height=height)
        if rng.randint(0, 1):
            settings.noise, settings.exp = random_tables(rng)
        base = rng.randint(100, 900)
        noise = rng.choice([1, 3, 8])
        raw = [[model.clip(base + (x % 2) * rng.randint(-60, 60) + 2 * y
                           + rng.randint(-noise, noise))
                for x in range(width)] for y in range(height)]
        hardware = model.denoise_frame(raw, settings)
        for y in range(height):
            last = [0, 0]
            for x in range(width):
                p = model.window(raw, y, x, 3)
                centre_weight, weights = model.nr_weights(p, settings, 8)
                total, numerator, left_weight = model.weight_sums(
                    p, centre_weight, weights)
                previous = p[0, -2] if x < 2 else last[x & 1]
                if total == 0:
                    exact = p[0, 0]
                else:
                    exact = exact_result(total, numerator, left_weight,
                                         previous)
                last[x & 1] = exact
                tally.add(hardware[y][x], exact)
    return tally


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Compare the NR loop with its reciprocal against exact "
                    "division rounded to nearest.")
    parser.add_argument("--samples", type=int, default=200000,
                        help="samples per population (default %(default)s)")
    parser.add_argument("--frames", type=int, default=40,
                        help="64 x 8 frames for the closed loop "
                             "(default %(default)s)")
    parser.add_argument("--seed", type=int, default=2009,
                        help="random seed (default %(default)s)")
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    print("measure_error: %d samples per population, %d frames, seed %d"
          % (args.samples, args.frames, args.seed), flush=True)

    # measure single loop steps
    overall = Tally("all")
    for measure in (measure_windows, measure_weights):
        tally = measure(rng, args.samples)
        tally.report()
        overall.merge(tally)
    overall.report()

    # measure the closed loop
    frames = measure_frames(rng, args.frames)
    frames.report()

    if overall.count == 0 or frames.count == 0:
        print("measure_error: FAIL no samples were measured")
        return 1

    print("FIGURE nr_error_max_lsb %d" % overall.max_error)
    print("FIGURE nr_error_mean_lsb %.5f" % overall.mean())
    print("FIGURE nr_error_share_pct %.3f" % overall.share())
    print("FIGURE nr_error_above_exact %d" % (overall.differ - overall.below))
    print("FIGURE nr_frame_error_max_lsb %d" % frames.max_error)
    print("FIGURE nr_frame_error_share_pct %.3f" % frames.share())
    return 0


if __name__ == "__main__":
    sys.exit(main())
