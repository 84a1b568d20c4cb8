#!/usr/bin/env python3
"""Unit test vectors for the datapath modules, from the reference model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import rtt_model as model  # noqa: E402

MASK25 = (1 << 25) - 1


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(*fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return word


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
    print(f"gen_vectors: wrote {len(words)} lines to {path}")


def write_params(path, **values):
    with open(path, "w") as handle:
        for name, value in values.items():
            handle.write(f"{name} {value}\n")


# Derotator: one line a cycle in, the expected output three cycles later
def derotator(out, rng):
    cycles = []
    passes = [
        (8192, [(1500, 1500)] * 8),
        (8192, [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)] * 4),
        (0, [(-2048, 0), (2047, 0), (0, -2048), (-2048, -2048)]),
        (0x4000, [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(40)]),
    ]
    for _ in range(12):
        offset = rng.randrange(1 << 16)
        samples = []
        for _ in range(rng.randint(5, 60)):
            if rng.random() < 0.3:
                samples.append((rng.choice([-2048, 2047]), rng.choice([-2048, 2047])))
            else:
                samples.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        passes.append((offset, samples))

    saturated = 0
    for offset, samples in passes:
        for m, (x_i, x_q) in enumerate(samples):
            y_i, y_q, clipped = model.derotate_sample(x_i, x_q, model.derotator_index(m, offset))
            saturated += clipped
            cycles.append((1, m == 0, offset, x_i, x_q, 1, y_i, y_q))
            if rng.random() < 0.2:
                cycles.append((0, rng.random() < 0.5, rng.randrange(1 << 16), rng.randint(-2048, 2047), 0, 0, 0, 0))
    assert saturated > 8, "no saturation case"

    stimulus = [pack((v, 1), (r, 1), (o, 16), (i, 12), (q, 12)) for v, r, o, i, q, *_ in cycles]
    expected = [pack((c, 1), (i, 12), (q, 12)) for *_, c, i, q in cycles]
    write_hex(os.path.join(out, "stimulus.hex"), stimulus, 42)
    write_hex(os.path.join(out, "expected.hex"), expected, 25)
    write_params(os.path.join(out, "count.txt"), cycles=len(cycles), saturated=saturated)


# Lane: passes of 400 words with the taps a cycle behind, magnitude three cycles after the last
def lane(out, rng):
    passes = []
    full = [(2047, 2047)] * 407
    passes.append((full, [0x77] * 400))
    passes.append((full, [0x99] * 400))
    passes.append(([(-2047, 2047)] * 407, [0x97] * 400))
    passes.append(([(-2047, -2047)] * 407, [0x79] * 400))
    passes.append(([(0, 0)] * 407, [0x00] * 400))
    for _ in range(6):
        scale = rng.choice([2047, 600, 40])
        taps = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(407)]
        words = [field(rng.randint(-7, 7), 4) << 4 | field(rng.randint(-7, 7), 4) for _ in range(400)]
        passes.append((taps, words))

    expected = []
    for taps, words in passes:
        real = imag = 0
        for n, word in enumerate(words):
            r_i, r_q = model.to_signed(word >> 4, 4), model.to_signed(word, 4)
            t_i, t_q = taps[n]
            real += t_i * r_i + t_q * r_q
            imag += t_q * r_i - t_i * r_q
        assert model.fits_signed(real, 25) and model.fits_signed(imag, 25)
        expected.append(model.magnitude(real, imag))

    stimulus = []
    for taps, words in passes:
        for n in range(400):
            stimulus.append(pack((n < 400, 1), (words[n], 8), (taps[n][0], 12), (taps[n][1], 12)))
    write_hex(os.path.join(out, "stimulus.hex"), stimulus, 33)
    write_hex(os.path.join(out, "expected.hex"), expected, 25)
    write_params(os.path.join(out, "count.txt"), passes=len(passes))


# Peak: steps of magnitude vectors by time index, checked against the model's peak and fit
def peak_steps(rng):
    steps = []
    steps.append([0] * 32)
    steps.append([(1 << 24) if t == 17 else (1 << 24) - 5 for t in range(32)])
    for edge in (0, 31):
        values = [rng.randrange(1000) for _ in range(32)]
        values[edge] = 5000
        steps.append(values)
    tie = [rng.randrange(100) for _ in range(32)]
    for t in (3, 7, 12, 25):
        tie[t] = 7777
    steps.append(tie)
    flat = [rng.randrange(100) for _ in range(32)]
    flat[9] = flat[10] = 4242
    flat[8] = 100
    steps.append(flat)
    neighbour = [rng.randrange(100) for _ in range(32)]
    neighbour[20] = 9000
    neighbour[21] = 9000
    steps.append(neighbour)
    same = [123456] * 32
    steps.append(same)
    for _ in range(40):
        scale = rng.choice([1 << 24, 1 << 12, 50])
        values = [rng.randrange(scale + 1) for _ in range(32)]
        if rng.random() < 0.4:
            t = rng.randrange(32)
            values[t] = max(values) + rng.randrange(3)
            other = rng.randrange(32)
            values[other] = values[t]
        steps.append(values)
    return steps


def peak(out, rng, lanes):
    passes = (32 + lanes - 1) // lanes
    steps = peak_steps(rng)
    stimulus, expected = [], []
    for index, by_time in enumerate(steps):
        pair = index % 2
        t = model.peak(by_time)
        _, _, q, edge = model.fit(by_time, t)
        expected.append(pack((pair, 1), (edge, 1), (t, 5), (by_time[t], 25), (q, 11)))
        for j in range(passes):
            word = 0
            for lane_index in range(lanes):
                c = j * lanes + lane_index
                value = by_time[model.point_time(c)] if c < 32 else rng.randrange(1 << 25)
                word |= value << (25 * lane_index)
            stimulus.append(pack((1, 1), (j == passes - 1, 1), (pair, 1), (j, 4), (word, 25 * lanes)))
    write_hex(os.path.join(out, "stimulus.hex"), stimulus, 7 + 25 * lanes)
    write_hex(os.path.join(out, "expected.hex"), expected, 43)
    write_params(os.path.join(out, "count.txt"), steps=len(steps), passes=passes)


# Timestamp: the four tie codes with both signs of the sum, and random entries
def timestamp(out, rng):
    cases = []
    for q in (-384, -128, 128, 384):
        for coarse, turnaround, group_delay, t in ((1_000_000, 5, 7, 3), (0, 1_000_000, 3, 0), (0, 0, 0, 0),
                                                   (0, 1000, 0, 0), (2 ** 32 - 1, 0, 0, 31),
                                                   (1, 2 ** 32 - 1, 2 ** 32 - 1, 31)):
            cases.append((coarse, turnaround, group_delay, t, q, False))
    for t in (0, 31):
        cases.append((rng.randrange(2 ** 32), rng.randrange(2 ** 32), rng.randrange(2 ** 32), t, 0, True))
    for _ in range(200):
        q = rng.choice([rng.randint(-511, 512), -511, 512, 0, 128, -128, 384, -384])
        t = rng.randint(1, 30)
        coarse = rng.choice([rng.randrange(2 ** 32), rng.randrange(3), 2 ** 32 - 1])
        turnaround, group_delay = rng.randrange(2 ** 32), rng.randrange(2 ** 32)
        if rng.random() < 0.3:
            turnaround = (2000 * coarse + 500 * t - rng.randrange(4)) % (2 ** 32)
            group_delay = 0
        cases.append((coarse, turnaround, group_delay, t, q, False))

    stimulus, expected, ties = [], [], {}
    for coarse, turnaround, group_delay, t, q, edge in cases:
        base = 2000 * coarse - turnaround - group_delay
        pair = rng.randrange(2)
        other = rng.randrange(-(1 << 44), 1 << 44)
        index, other_index = rng.randrange(256), rng.randrange(256)
        s256, toa = model.toa(coarse, turnaround, group_delay, t, q)
        magnitude = rng.randrange(1 << 25)
        if abs(q) in (128, 384):
            ties[(q, s256 >= 0)] = ties.get((q, s256 >= 0), 0) + 1
        entry = model.result_entry(toa, magnitude, t, edge)
        bases = (base, other) if pair == 0 else (other, base)
        indexes = (index, other_index) if pair == 0 else (other_index, index)
        stimulus.append(pack((pair, 1), (edge, 1), (t, 5), (magnitude, 25), (q, 11),
                             (bases[0], 45), (bases[1], 45), (indexes[0], 8), (indexes[1], 8)))
        expected.append(pack((pair, 1), (index, 8), (entry, 64)))
    for q in (-384, -128, 128, 384):
        for sign in (True, False):
            assert ties.get((q, sign)), f"no tie case q={q} nonnegative={sign}"
    write_hex(os.path.join(out, "stimulus.hex"), stimulus, 149)
    write_hex(os.path.join(out, "expected.hex"), expected, 73)
    write_params(os.path.join(out, "count.txt"), cases=len(cases))


# Correlator: banks, start arguments and expected magnitudes of each pass
def correlator(out, rng, lanes):
    passes = (32 + lanes - 1) // lanes
    steps = []
    seq = rng.getrandbits(96)
    words = model.replica_words(seq, 1)
    shift = 5
    samples = [(0, 0)] * shift + [(200 * model.unpack_word(w, 2)[0], 200 * model.unpack_word(w, 2)[1])
                                  for w in words[:400 - shift]]
    steps.append((samples, seq, 1, 0x0000, 1))
    full = [(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(400)]
    steps.append((full, rng.getrandbits(96), 0, rng.randrange(1 << 16), 0))
    noise = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(400)]
    steps.append((noise, rng.getrandbits(96), 1, rng.randrange(1 << 16), 1))

    banks, starts, expected = [], [], []
    for samples, seq, seq_long, offset, pair in steps:
        derotated = model.derotate(samples, offset)
        replica = model.replica_words(seq, seq_long)
        correlations = model.correlate(derotated, replica)
        by_time = model.magnitudes(correlations)
        capture = [pack((0, 8), (i, 12), (q, 12)) for i, q in samples] + [rng.getrandbits(32) for _ in range(112)]
        rep = list(replica[:4 * model.sequence_length(seq_long)])
        rep += [rng.getrandbits(32) for _ in range(512 - len(rep))]
        banks.append((capture, rep))
        starts.append(pack((pair, 1), (seq_long, 1), (offset, 16)))
        for j in range(passes):
            word = 0
            for lane_index in range(lanes):
                c = j * lanes + lane_index
                if c < 32:
                    word |= by_time[model.point_time(c)] << (25 * lane_index)
            mask = sum(MASK25 << (25 * lane_index) for lane_index in range(lanes) if j * lanes + lane_index < 32)
            expected.append(pack((j == passes - 1, 1), (pair, 1), (j, 4), (mask, 25 * lanes), (word, 25 * lanes)))
    for k, (capture, rep) in enumerate(banks):
        write_hex(os.path.join(out, f"capture{k}.hex"), capture, 32)
        write_hex(os.path.join(out, f"replica{k}.hex"), rep, 32)
    write_hex(os.path.join(out, "starts.hex"), starts, 18)
    write_hex(os.path.join(out, "expected.hex"), expected, 6 + 50 * lanes)
    write_params(os.path.join(out, "count.txt"), steps=len(steps), passes=passes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["derotator", "lane", "peak", "timestamp", "correlator"])
    parser.add_argument("out")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    if args.unit in ("peak", "correlator"):
        globals()[args.unit](args.out, rng, args.lanes)
    else:
        globals()[args.unit](args.out, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main())
