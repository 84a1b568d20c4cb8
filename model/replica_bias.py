#!/usr/bin/env python3
# Baarn-RTT replica bias

import argparse
import math
import random
import sys
import time

import rtt_model as model
from gen_cases import Waveform, draw_noise, draw_offset, draw_sequence, to_samples

SEED = 1
STEPS = 2000
UNITS_PER_QUARTER = model.UNITS_PER_SAMPLE // 4
NS_PER_UNIT = 1 / 16

# Keep the delay within 0.5 to 7.25 samples, as the bench's realistic cases do, so that the peak has both
# neighbours and the fit is used.
SHORTEST_DELAY = 0.5
LONGEST_DELAY = 7.25


class StepError(Exception):
    pass


def positive(text):
    value = int(text)
    if value <= 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive step count")
    return value


def measure_step(rng):
    """Return the error of one step's time of arrival in units of 1/16 ns, and its peak."""
    # Draw the step as the bench's realistic cases do
    seq, seq_long = draw_sequence(rng, rng.randrange(2))
    offset = draw_offset(rng)
    delay = rng.uniform(SHORTEST_DELAY, LONGEST_DELAY)
    signal = Waveform(seq, seq_long).received(delay, rng.uniform(600, 1400), rng.random(), offset)
    samples = to_samples(signal, draw_noise(rng))
    turnaround = rng.randrange(100_000, 2_000_000)
    group_delay = rng.randrange(1_000, 60_000)
    coarse = rng.randrange(10_000, 1_000_000)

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
    return result["toa"] - exact - wraps * 2 ** 32, result["t"]


def main():
    parser = argparse.ArgumentParser(description="Error of the fitted time of arrival over random steps.")
    parser.add_argument("--steps", type=positive, default=STEPS)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    print(f"replica_bias: {args.steps} steps, seed {args.seed}, delays {SHORTEST_DELAY} to {LONGEST_DELAY} samples",
          flush=True)
    rng = random.Random(args.seed)
    start = time.monotonic()
    errors, phase_two = [], 0
    report_every = max(1, args.steps // 10)
    for step in range(args.steps):
        try:
            error, peak = measure_step(rng)
        except StepError as failure:
            print(f"replica_bias: FAIL step {step} cannot be evaluated, {failure}", file=sys.stderr)
            return 1
        errors.append(error / UNITS_PER_QUARTER)
        phase_two += peak % 4 == 2
        if (step + 1) % report_every == 0 or step + 1 == args.steps:
            rms = math.sqrt(sum(e * e for e in errors) / len(errors))
            print(f"replica_bias: {step + 1} of {args.steps} steps, RMS so far {rms:.3f} quarter samples",
                  flush=True)

    # Summarize in quarter samples and ns
    ns_per_quarter = UNITS_PER_QUARTER * NS_PER_UNIT
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    largest = max(abs(e) for e in errors)
    mean = sum(errors) / len(errors)
    print(f"replica_bias: RMS error {rms:.3f} quarter samples ({rms * ns_per_quarter:.1f} ns)")
    print(f"replica_bias: largest error {largest:.3f} quarter samples ({largest * ns_per_quarter:.1f} ns)")
    print(f"replica_bias: mean error {mean:+.3f} quarter samples ({mean * ns_per_quarter:+.1f} ns)")
    print(f"replica_bias: peaks at t = 2 mod 4 in {phase_two} of {len(errors)} steps")
    print(f"replica_bias: {len(errors)} steps, seed {args.seed}, {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
