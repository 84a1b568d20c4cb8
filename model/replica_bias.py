#!/usr/bin/env python3
# Baarn-RTT replica bias

import argparse
import cmath
import math
import random
import sys
import time

import replica_tables
import rtt_model as model
from gen_cases import Waveform, draw_noise, draw_offset, draw_sequence, to_samples
from gen_tables import round_half_up

SEED = 1
STEPS = 2000
UNITS_PER_QUARTER = model.UNITS_PER_SAMPLE // 4
NS_PER_UNIT = 1 / 16

# Keep the delay within 0.5 to 7.25 samples, as the bench's realistic cases do, so that the peak has both
# neighbours and the fit is used.
SHORTEST_DELAY = 0.5
LONGEST_DELAY = 7.25

# Targets of the check, in quarter samples and as a share of the steps
RMS_TARGET = 0.5
LARGEST_TARGET = 1.5
SHARE_TARGET = 0.5

# The fine replica has 16 times the 4-bit resolution, so its magnitudes drop 4 more bits to keep the 4-bit scale.
FINE_FACTOR = 16
FINE_EXTRA_SHIFT = 4

# Replica words kept by each window
# The model's own first word follows the table release, which may leave word 0 empty.
MODEL_FIRST_WORD = 0 if model.replica_word(1, 0, 0) else 1
WINDOWS = {
    "words": f"words {MODEL_FIRST_WORD} to 4N-1 as the model writes them",
    "after-start": "words 0 to 4N-1, phases before the waveform's start set to zero",
    "no-first-word": "words 1 to 4N-1, word 0 set to zero",
    "waveform": "every grid position of the waveform, 0 to 16N-1, which needs word 4N",
}


class StepError(Exception):
    pass


def positive(text):
    value = int(text)
    if value <= 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive step count")
    return value


class Setup:
    """How a step is evaluated: the replica, the window of its words, the noise and the fit."""

    def __init__(self, args):
        self.replica = "exact" if args.exact else "fine" if args.fine else "table"
        self.window = args.window
        self.noise = not args.no_noise
        self.fit = args.fit
        self.table = args.table
        if self.replica == "fine":
            self.cos = [round_half_up(7 * FINE_FACTOR * math.cos(2 * math.pi * phi / 256))
                        for phi in range(256)]
            self.sin = [round_half_up(7 * FINE_FACTOR * math.sin(2 * math.pi * phi / 256))
                        for phi in range(256)]
            self.shift = model.MAGNITUDE_SHIFT + FINE_EXTRA_SHIFT
        else:
            self.cos, self.sin = model.REP_COS, model.REP_SIN
            self.shift = model.MAGNITUDE_SHIFT

    @property
    def bit_exact(self):
        return self.replica == "table" and self.window == "words" and self.fit == "three"

    def describe(self):
        if self.replica == "fine":
            replica = f"fine replica, {FINE_FACTOR} times the 4-bit resolution on the same phase grid (the floor)"
        elif self.replica == "exact":
            replica = "exact replica, float derotation, correlation, magnitude and fit"
        else:
            replica = f"table {self.table or 'of the model (rtt_tables.py)'}"
        extras = [] if self.noise else ["noise off"]
        if self.window != "words" or self.replica != "table":
            extras.append(f"window {self.window}, {WINDOWS[self.window]}")
        if self.fit != "three":
            extras.append("five-point least-squares fit")
        return ", ".join([replica] + extras)


# Replica and correlation outside the bit-exact model

def window_words(phase, sequence_words, window):
    """Word indices n of one phase that hold the replica, position 4n - phase."""
    first = MODEL_FIRST_WORD
    last = sequence_words - 1
    if window == "after-start" and phase > 0:
        first = 1
    elif window == "no-first-word":
        first = 1
    elif window == "waveform" and phase > 0:
        first, last = 1, sequence_words
    return range(first, last + 1)


def replica_columns(seq, seq_long, setup):
    length = model.sequence_length(seq_long)
    seq &= (1 << length) - 1
    waveform = Waveform(seq, seq_long) if setup.replica == "exact" else None
    columns = []
    for p in range(model.PHASES):
        column = [0j] * model.SAMPLES
        for n in window_words(p, 4 * length, setup.window):
            position = 4 * n - p
            if waveform:
                column[n] = cmath.exp(-2j * math.pi * waveform.phase(position))
            else:
                phi = model.replica_phase(seq, seq_long, position)
                column[n] = complex(setup.cos[phi], -setup.sin[phi])
        columns.append(column)
    return columns


def derotate(samples, offset, setup):
    if setup.replica != "exact":
        return [complex(*v) for v in model.derotate(samples, offset)]
    return [complex(*v) * cmath.exp(-2j * math.pi * offset * m / 65536) for m, v in enumerate(samples)]


def magnitudes(derotated, columns, setup):
    """M(t) of every time index, as the hardware forms it or, for the exact replica, in float."""
    taps = derotated + [0j] * model.LAGS
    by_time = [0] * model.POINTS
    for p, column in enumerate(columns):
        for lag in range(model.LAGS):
            value = sum(map(complex.__mul__, taps[lag:lag + model.SAMPLES], column))
            t = 4 * lag + p
            if setup.replica == "exact":
                by_time[t] = abs(value) ** 2
            else:
                # Every product is an integer below 2^53, so the float sums are exact
                real, imag = int(value.real) >> setup.shift, int(value.imag) >> setup.shift
                by_time[t] = ((real * real) >> model.SQUARE_SHIFT) + ((imag * imag) >> model.SQUARE_SHIFT)
    return by_time


def vertex(by_time, t, setup):
    """Offset of the fitted vertex from t, in quarter samples."""
    if setup.fit == "five":
        if not 2 <= t < model.POINTS - 2:
            raise StepError(f"peak at t*={t} has fewer than two neighbours a side")
        levels = by_time[t - 2:t + 3]
        slope = sum(x * m for x, m in zip(range(-2, 3), levels)) / 10
        curvature = sum((x * x - 2) * m for x, m in zip(range(-2, 3), levels)) / 14
        if curvature >= 0:
            raise StepError(f"no maximum in the five-point fit at t*={t}")
        return -slope / (2 * curvature)
    if not 0 < t < model.POINTS - 1:
        raise StepError(f"peak at the window edge (t*={t}), no fit")
    if setup.replica == "exact":
        before, centre, after = by_time[t - 1:t + 2]
        return (before - after) / (2 * (before + after - 2 * centre))
    try:
        return model.fit(by_time, t)[2] / 1024
    except AssertionError as error:
        raise StepError(f"fit assertion at t*={t}: {error}") from error


# Step

def measure_step(rng, setup):
    """Return the error of one step's fitted time in quarter samples, and its peak."""
    # Draw the step as the bench's realistic cases do
    seq, seq_long = draw_sequence(rng, rng.randrange(2))
    offset = draw_offset(rng)
    delay = rng.uniform(SHORTEST_DELAY, LONGEST_DELAY)
    signal = Waveform(seq, seq_long).received(delay, rng.uniform(600, 1400), rng.random(), offset)
    noise = draw_noise(rng)
    samples = to_samples(signal, noise if setup.noise else None)
    turnaround = rng.randrange(100_000, 2_000_000)
    group_delay = rng.randrange(1_000, 60_000)
    coarse = rng.randrange(10_000, 1_000_000)

    if not setup.bit_exact:
        by_time = magnitudes(derotate(samples, offset, setup), replica_columns(seq, seq_long, setup), setup)
        t = model.peak(by_time)
        try:
            offset_in_quarters = vertex(by_time, t, setup)
        except StepError as error:
            raise StepError(f"{error} for delay {delay:.4f} samples") from error
        return t + offset_in_quarters - 4 * delay, t

    # Run the bit-exact model
    try:
        result = model.run_step(samples, seq, seq_long, offset, coarse, turnaround, group_delay)
    except AssertionError as error:
        raise StepError(f"model assertion at delay {delay:.4f} samples: {error}") from error
    if result["edge"]:
        raise StepError(f"peak at the window edge (t*={result['t']}) for delay {delay:.4f} samples, no fit")

    # Compare with the exact time, modulo 2^32
    exact = model.UNITS_PER_SAMPLE * (coarse + delay) - turnaround - group_delay
    wraps = round((result["toa"] - exact) / 2 ** 32)
    return (result["toa"] - exact - wraps * 2 ** 32) / UNITS_PER_QUARTER, result["t"]


def use_table(name):
    cos, sin = replica_tables.CANDIDATES[name]()
    replica_tables.check_range(cos, sin)
    model.REP_COS, model.REP_SIN = tuple(cos), tuple(sin)


def check_targets(rms, largest, shares):
    misses = []
    if rms > RMS_TARGET:
        misses.append(f"RMS error {rms:.3f} above {RMS_TARGET} quarter samples")
    if largest > LARGEST_TARGET:
        misses.append(f"largest error {largest:.3f} above {LARGEST_TARGET} quarter samples")
    crowded = max(range(model.PHASES), key=lambda p: shares[p])
    if shares[crowded] > SHARE_TARGET * sum(shares):
        misses.append(f"phase {crowded} holds {shares[crowded]} of {sum(shares)} peaks, more than half")
    for miss in misses:
        print(f"replica_bias: FAIL {miss}")
    if misses:
        return 1
    print(f"replica_bias: PASS RMS {rms:.3f} <= {RMS_TARGET}, largest {largest:.3f} <= {LARGEST_TARGET}, "
          f"no phase above half of the peaks")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Error of the fitted time of arrival over random steps.")
    parser.add_argument("--steps", type=positive, default=STEPS)
    parser.add_argument("--seed", type=int, default=SEED)
    replica = parser.add_mutually_exclusive_group()
    replica.add_argument("--table", choices=sorted(replica_tables.CANDIDATES),
                         help="candidate table of replica_tables.py in place of the model's own")
    replica.add_argument("--fine", action="store_true",
                         help=f"replica at {FINE_FACTOR} times the 4-bit resolution, the floor")
    replica.add_argument("--exact", action="store_true", help="exact replica phase and float arithmetic")
    parser.add_argument("--window", choices=list(WINDOWS), default="words", help="replica words kept")
    parser.add_argument("--no-noise", action="store_true", help="draw the noise but leave it out")
    parser.add_argument("--fit", choices=("three", "five"), default="three")
    parser.add_argument("--check", action="store_true",
                        help=f"fail above RMS {RMS_TARGET}, largest {LARGEST_TARGET} or half the peaks on a phase")
    args = parser.parse_args()

    if args.table:
        use_table(args.table)
    setup = Setup(args)
    print(f"replica_bias: {args.steps} steps, seed {args.seed}, delays {SHORTEST_DELAY} to {LONGEST_DELAY} samples",
          flush=True)
    print(f"replica_bias: {setup.describe()}", flush=True)
    rng = random.Random(args.seed)
    start = time.monotonic()
    errors, shares = [], [0] * model.PHASES
    report_every = max(1, args.steps // 10)
    for step in range(args.steps):
        try:
            error, peak = measure_step(rng, setup)
        except StepError as failure:
            print(f"replica_bias: FAIL step {step} cannot be evaluated, {failure}", file=sys.stderr)
            return 1
        errors.append(error)
        shares[peak % 4] += 1
        if (step + 1) % report_every == 0 or step + 1 == args.steps:
            rms = math.sqrt(sum(e * e for e in errors) / len(errors))
            print(f"replica_bias: {step + 1} of {args.steps} steps, RMS so far {rms:.3f} quarter samples",
                  flush=True)

    # Summarize in quarter samples and ns
    ns_per_quarter = UNITS_PER_QUARTER * NS_PER_UNIT
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    largest = max(abs(e) for e in errors)
    mean = sum(errors) / len(errors)
    label = " (floor)" if setup.replica == "fine" else ""
    print(f"replica_bias: RMS error {rms:.3f} quarter samples ({rms * ns_per_quarter:.1f} ns){label}")
    print(f"replica_bias: largest error {largest:.3f} quarter samples ({largest * ns_per_quarter:.1f} ns){label}")
    print(f"replica_bias: mean error {mean:+.3f} quarter samples ({mean * ns_per_quarter:+.1f} ns){label}")
    split = ", ".join(f"{p}: {shares[p]} ({100 * shares[p] / len(errors):.1f}%)" for p in range(model.PHASES))
    print(f"replica_bias: peaks by t mod 4, {split}{label}")
    print(f"replica_bias: {len(errors)} steps, seed {args.seed}, {time.monotonic() - start:.1f} s")
    if args.check:
        return check_targets(rms, largest, shares)
    return 0


if __name__ == "__main__":
    sys.exit(main())
