#!/usr/bin/env python3
# Baarn-RTT test case generator

import argparse
import cmath
import math
import random
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import rtt_model as model
from gen_tables import gaussian_phase

ROOT = Path(__file__).resolve().parent.parent
SEED = 1_357_911
NOISE = 40.0
LANES = 8


@dataclass
class Step:
    samples: list
    seq: int
    seq_long: int
    offset: int
    coarse: int
    turnaround: int
    group_delay: int
    result: dict = field(default=None, repr=False)

    def run(self):
        self.result = model.run_step(self.samples, self.seq, self.seq_long, self.offset,
                                     self.coarse, self.turnaround, self.group_delay)
        return self.result


@dataclass
class Case:
    name: str
    description: str
    steps: list


# Signal synthesis

class Waveform:
    """Float GFSK baseband of one sequence, on the replica's position grid."""

    def __init__(self, seq, seq_long):
        self.values = model.symbols(seq, seq_long)
        self.length = len(self.values)
        self.settled = [0]
        for value in self.values:
            self.settled.append(self.settled[-1] + value)

    def phase(self, position):
        """Phase in turns at a real grid position."""
        first = max(0, math.floor((position - 32) / 16) + 1)
        total = self.settled[min(first, self.length)]
        for k in range(first, min(self.length, math.floor((position + 16) / 16) + 1)):
            total += self.values[k] * gaussian_phase((position - 16 * k - 8) / 16)
        return 0.25 * total

    def received(self, delay, amplitude, phase, offset):
        """Baseband samples of the sequence arriving delay samples late on a carrier offset."""
        signal = []
        for m in range(model.SAMPLES):
            position = 4 * (m - delay)
            if 0 <= position < 16 * self.length:
                turns = self.phase(position) + phase + offset * m / 65536
                signal.append(amplitude * cmath.exp(2j * math.pi * turns))
            else:
                signal.append(0j)
        return signal


def quantize(value):
    return max(-2048, min(2047, math.floor(value + 0.5)))


def to_samples(signal, noise=None):
    noise = noise or [0j] * len(signal)
    return [(quantize(v.real + n.real), quantize(v.imag + n.imag)) for v, n in zip(signal, noise)]


def draw_noise(rng, sigma=NOISE):
    return [complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(model.SAMPLES)]


def draw_sequence(rng, seq_long):
    # Fill bits 95:32 of a short sequence too, because the engine must ignore them.
    return rng.getrandbits(96), seq_long


def draw_offset(rng):
    return rng.randint(-3000, 3000) & 0xFFFF


def realistic_step(rng, seq_long, delay, coarse, turnaround, group_delay):
    seq, seq_long = draw_sequence(rng, seq_long)
    offset = draw_offset(rng)
    signal = Waveform(seq, seq_long).received(delay, rng.uniform(600, 1400), rng.random(), offset)
    step = Step(to_samples(signal, draw_noise(rng)), seq, seq_long, offset, coarse, turnaround, group_delay)
    step.run()
    return step


def check_estimate(step, delay, tolerance=3.0):
    # Allow a few quarter samples, because the replica's amplitude ripple pulls the peak.
    result = step.result
    estimate = result["t"] + result["q"] / 1024
    assert not result["edge"] and abs(estimate - 4 * delay) < tolerance, \
        f"peak {estimate:.3f} too far from delay {4 * delay:.3f}"


# Cases

def realistic_case(rng, name, lengths, description):
    turnaround = rng.randrange(100_000, 2_000_000)
    group_delay = rng.randrange(1_000, 60_000)
    coarse = rng.randrange(10_000, 1_000_000)
    steps = []
    for seq_long in lengths:
        delay = rng.uniform(0.5, 7.25)
        step = realistic_step(rng, seq_long, delay, coarse, turnaround, group_delay)
        check_estimate(step, delay)
        steps.append(step)
        coarse += rng.randrange(420, 900)
    return Case(name, description, steps)


def flat_case(rng):
    seq, _ = draw_sequence(rng, 1)
    zero = Step([(0, 0)] * model.SAMPLES, seq, 1, 0x1234, rng.randrange(2 ** 20), 4_000, 1_000)
    result = zero.run()
    assert result["t"] == 0 and result["edge"] and not any(result["magnitudes"])

    dc = Step([(700, -300)] * model.SAMPLES, seq, 1, 0, zero.coarse + 650, 4_000, 1_000)
    result = dc.run()
    by_time = result["magnitudes"]
    assert all(by_time[t] == by_time[t % 4] for t in range(model.POINTS)) and max(by_time) > 0
    description = (f"all-zero samples (t*=0, edge), then a constant DC sample whose magnitude "
                   f"depends only on the phase (t*={result['t']})")
    return Case("flat", description, [zero, dc])


def search_edge(rng, target, delays, coarse, turnaround, group_delay):
    for attempt in range(40):
        delay = delays[attempt // 4 % len(delays)]
        step = realistic_step(rng, attempt % 2, delay, coarse, turnaround, group_delay)
        if step.result["t"] == target and max(step.result["magnitudes"]) > 0:
            assert step.result["edge"] and step.result["q"] == 0
            return step, delay
    raise RuntimeError(f"no step found with the peak at t*={target}")


def edges_case(rng):
    # Start the search outside 0 to 7.75 samples, because the phase-2 bias keeps nearer peaks at t=2 and t=30.
    coarse, turnaround, group_delay = rng.randrange(2 ** 24), 250_000, 12_000
    first, early = search_edge(rng, 0, [-0.25, -0.5, -0.75], coarse, turnaround, group_delay)
    last, late = search_edge(rng, 31, [8.75, 9.0, 9.25], coarse + 600, turnaround, group_delay)
    description = (f"peak at t*=0 (delay {early} samples), then at t*=31 (delay {late} samples), "
                   f"edge flag set and q forced to 0")
    return Case("edges", description, [first, last])


def solve(matrix, rhs):
    """Solve a small complex linear system by Gauss-Jordan elimination."""
    size = len(rhs)
    rows = [list(row) + [value] for row, value in zip(matrix, rhs)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            factor = rows[r][column] / rows[column][column]
            if r != column and factor:
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def point_replica(words, t):
    """The sample vector whose inner product with y is X at time index t."""
    c = model.point_of_time(t)
    p, lag = c // model.LAGS, c % model.LAGS
    vector = [0j] * model.SAMPLES
    for n, word in enumerate(words):
        if word:
            r_i, r_q = model.unpack_word(word, p)
            vector[n + lag] = complex(r_i, r_q)
    return vector


class Designer:
    """Least-norm derotated samples whose correlations take given values."""

    def __init__(self, seq, seq_long):
        self.seq, self.seq_long = seq, seq_long
        words = model.replica_words(seq, seq_long)
        self.vectors = [point_replica(words, t) for t in range(model.POINTS)]
        self.inner = {}

    def gram(self, points):
        for j in points:
            for k in points:
                if (j, k) not in self.inner:
                    self.inner[j, k] = sum(a * b.conjugate() for a, b in zip(self.vectors[k], self.vectors[j]))
        return [[self.inner[j, k] for k in points] for j in points]

    def shape(self, target, points=range(model.POINTS)):
        """Least-norm y whose correlation at the given points changes by target."""
        weights = solve(self.gram(list(points)), [complex(value) for value in target])
        return [sum(w * self.vectors[t][m] for w, t in zip(weights, points)) for m in range(model.SAMPLES)]

    @staticmethod
    def samples(shape, scale, offset):
        # Divide by the derotator's own rotor, so that y comes out as designed.
        samples = []
        for m, value in enumerate(shape):
            index = model.derotator_index(m, offset)
            rotor = complex(model.DEROT_COS[index], -model.DEROT_SIN[index])
            x = scale * value * 2048 / rotor
            samples.append((quantize(x.real), quantize(x.imag)))
        return samples


def ties_case(rng):
    # Tie t=7 (point 25) with t=24 (point 6), which are in different passes at every lane count from 6 to 12.
    t_early, t_late = 7, 24
    c_early, c_late = model.point_of_time(t_early), model.point_of_time(t_late)
    for lanes in range(6, 13):
        assert model.point_pass(c_early, lanes) > model.point_pass(c_late, lanes)

    seq, seq_long = draw_sequence(rng, 1)
    designer = Designer(seq, seq_long)
    shape = designer.shape([1.0 if t in (t_early, t_late) else 0.95 for t in range(model.POINTS)])
    largest = max(abs(v) for v in shape)

    # Place both peaks mid-bin in X[24:9], stepping down if rounding moves one of them.
    offset, coarse = 0x0400, rng.randrange(2 ** 30)
    for bins in range(int(1900 / largest / 512), 0, -1):
        samples = designer.samples(shape, 512 * bins + 256, offset)
        step = Step(samples, seq, seq_long, offset, coarse, 90_000, 2_500)
        by_time = step.run()["magnitudes"]
        if by_time[t_early] == by_time[t_late] == max(by_time):
            break
    else:
        raise RuntimeError("no tie found")
    assert step.result["t"] == t_early
    assert [t for t in range(model.POINTS) if by_time[t] == by_time[t_early]] == [t_early, t_late]
    description = (f"M(t={t_early}) equals M(t={t_late}) and is the largest, t*={t_early} "
                   f"(point {c_early}, pass {model.point_pass(c_early, LANES)}) wins over point {c_late} "
                   f"(pass {model.point_pass(c_late, LANES)}) at {LANES} lanes")
    return Case("ties", description, [step])


def correlation_bin(value):
    return math.floor(value.real / 512), math.floor(value.imag / 512)


def bin_centre(pair):
    return complex(512 * pair[0] + 256, 512 * pair[1] + 256)


def bin_level(pair):
    return model.magnitude(512 * pair[0] + 256, 512 * pair[1] + 256)


def quotient_step(rng, target, phase):
    """A realistic step reshaped around t* so that the fit gives exactly the target quotient."""
    side = 1 if target > 0 else -1
    for _ in range(40):
        seq, seq_long = draw_sequence(rng, 1)
        designer = Designer(seq, seq_long)
        signal = Waveform(seq, seq_long).received(rng.uniform(1.5, 6.0), 1.0, rng.random(), 0)
        correlation = [sum(a * b.conjugate() for a, b in zip(signal, v)) for v in designer.vectors]
        peak = max((t for t in range(1, model.POINTS - 1) if t % 4 == phase), key=lambda t: abs(correlation[t]))

        # Scale the strongest point to 3000 in X[24:9] and add noise at that scale.
        scale = 3000 * 512 / max(abs(v) for v in correlation)
        noise = draw_noise(rng, 20.0)
        signal = [scale * v + n for v, n in zip(signal, noise)]
        correlation = [sum(a * b.conjugate() for a, b in zip(signal, v)) for v in designer.vectors]
        top = max(abs(v) for v in correlation) / 512

        def on_ray(t, radius, i=0, q=0):
            direction = correlation[t] / abs(correlation[t])
            return round(radius * direction.real) + i, round(radius * direction.imag) + q

        # Lift the peak above every other point and keep the far neighbour below it.
        near, far = peak + side, peak - side
        pairs = {peak: on_ray(peak, 1.015 * top), far: correlation_bin(correlation[far])}
        if bin_level(pairs[far]) >= bin_level(pairs[peak]):
            pairs[far] = on_ray(far, 0.985 * top)
        found = None
        for index in range(int(0.07 * top / 0.25)):
            for pair in (on_ray(near, 0.95 * top + 0.25 * index, i, q) for i in (-1, 0, 1) for q in (-1, 0, 1)):
                by_time = [0] * model.POINTS
                for t, value in {**pairs, near: pair}.items():
                    by_time[t] = bin_level(value)
                if by_time[near] < by_time[peak] and model.fit(by_time, peak)[2] == target:
                    found = pair
                    break
            if found:
                break
        if not found:
            continue
        pairs[near] = found

        # Hold down the points two away where they would rival the peak, as the phase-2 points do.
        for guard in (peak - 2, peak + 2):
            if 0 <= guard < model.POINTS and abs(correlation[guard]) / 512 > 0.98 * top:
                pairs[guard] = on_ray(guard, 0.98 * top)

        # Move these points to their bin centres with the least-norm change of y.
        points = sorted(pairs)
        change = designer.shape([bin_centre(pairs[t]) - correlation[t] for t in points], points)
        signal = [v + dv for v, dv in zip(signal, change)]
        if max(abs(v) for v in signal) > 1950:
            continue
        offset = draw_offset(rng)
        step = Step(Designer.samples(signal, 1.0, offset), seq, seq_long, offset, 0, 0, 0)
        result = step.run()
        if result["t"] == peak and result["q"] == target:
            return step
    raise RuntimeError(f"no step found with q={target}")


def round_ties_case(rng):
    # Place the coarse counts past 2^31/2000, so 2000*C wraps 32 bits, with S negative, positive, negative, positive.
    turnaround, group_delay = 3_500_000_000, 700_000_000
    plan = ((-384, 1_200_000, -1, 3), (-128, 2_600_000, 1, 0), (128, 1_500_000, -1, 1), (384, 1_999_999_000, 1, 2))
    steps = []
    for target, coarse, sign, phase in plan:
        step = quotient_step(rng, target, phase)
        step.coarse, step.turnaround, step.group_delay = coarse, turnaround, group_delay
        result = step.run()
        assert result["q"] == target and (125 * target) % 256 == 128 and result["s256"] % 256 == 128
        assert (result["s256"] > 0) == (sign > 0) and 2000 * coarse >= 2 ** 31
        steps.append(step)
    peaks = ", ".join(str(step.result["t"]) for step in steps)
    description = (f"q exactly -384, -128, 128 and 384 (t*={peaks}) "
                   f"with S negative, positive, negative, positive")
    return Case("round_ties", description, steps)


def fullscale_case(rng):
    seq, seq_long = draw_sequence(rng, 1)
    offset, delay = 8192, 2.5
    signal = Waveform(seq, seq_long).received(delay, 2400.0, rng.random(), offset)

    # Put known vectors ahead of the sequence, (1500, 1500) at sample 1 saturates to 2047.
    samples = to_samples(signal, draw_noise(rng, 20.0))
    samples[0], samples[1] = (-2048, -2048), (1500, 1500)
    step = Step(samples, seq, seq_long, offset, 3_000_000_000, 1_500_000, 40_000)
    result = step.run()
    assert result["derotated"][1] == (2047, 0) and result["saturations"] > 1
    assert any(-2048 in sample for sample in samples[2:])
    check_estimate(step, delay)
    description = (f"clipped full-scale samples at 1/8 turn a sample, "
                   f"{result['saturations']} derotator saturations")
    return Case("fullscale45", description, [step])


def level_pair(direction, level):
    """The bin pair nearest the given direction whose magnitude is exactly level."""
    radius = math.sqrt(128 * level)
    best = None
    for i in range(-math.ceil(radius) - 1, math.ceil(radius) + 2):
        rest = level - ((i * i) >> 7)
        if rest < 0:
            continue
        for size in range(math.isqrt(128 * rest), math.isqrt(128 * rest + 127) + 1):
            if (size * size) >> 7 != rest:
                continue
            for pair in ((i, size), (i, -size)):
                distance = abs(complex(*pair) - radius * direction)
                if best is None or distance < best[0]:
                    best = (distance, pair)
    if best is None:
        raise RuntimeError(f"no bin pair has magnitude {level}")
    return best[1]


def placed_step(rng, peak, levels):
    """A low-level waveform reshaped so that M(peak-1), M(peak) and M(peak+1) equal levels."""
    top = math.sqrt(128 * levels[1])
    for _ in range(40):
        seq, seq_long = draw_sequence(rng, rng.randrange(2))
        designer = Designer(seq, seq_long)
        signal = Waveform(seq, seq_long).received(peak / 4 + rng.uniform(-0.25, 0.25), 1.0, rng.random(), 0)
        correlation = [sum(a * b.conjugate() for a, b in zip(signal, v)) for v in designer.vectors]
        scale = 512 * top / max(abs(v) for v in correlation)
        signal = [scale * v + n for v, n in zip(signal, draw_noise(rng, 1.0))]
        correlation = [sum(a * b.conjugate() for a, b in zip(signal, v)) for v in designer.vectors]

        # Place the peak and its neighbours, and hold down every other point that comes near the peak.
        pairs = {t: level_pair(correlation[t] / abs(correlation[t]), level)
                 for t, level in zip((peak - 1, peak, peak + 1), levels)}
        for t in range(model.POINTS):
            if t not in pairs and abs(correlation[t]) > 0.97 * 512 * top:
                direction = correlation[t] / abs(correlation[t])
                pairs[t] = (round(0.95 * top * direction.real), round(0.95 * top * direction.imag))
        points = sorted(pairs)
        change = designer.shape([bin_centre(pairs[t]) - correlation[t] for t in points], points)
        signal = [v + dv for v, dv in zip(signal, change)]
        if max(abs(v) for v in signal) > 1950:
            continue
        offset = draw_offset(rng)
        step = Step(Designer.samples(signal, 1.0, offset), seq, seq_long, offset, 0, 0, 0)
        result = step.run()
        if result["t"] == peak and tuple(result["magnitudes"][peak - 1:peak + 2]) == tuple(levels):
            return step
    raise RuntimeError(f"no step found with M({peak - 1}:{peak + 1}) = {levels}")


def fit_of(before, centre, after):
    num, den = before - after, before + after - 2 * centre
    return num, den, model.divide(num, den)


def bit_sensitive(before, centre, after):
    """True when flipping bit 0 of either neighbour changes the quotient."""
    q = fit_of(before, centre, after)[2]
    for flipped in ((before ^ 1, centre, after), (before, centre, after ^ 1)):
        if flipped[0] >= centre or flipped[2] > centre or fit_of(*flipped)[2] == q:
            return False
    return True


def lowest_digit(q):
    """Divider stage (0 is the first) that forms the lowest nonzero two-bit digit of |q|."""
    value = abs(q)
    return 4 - ((value & -value).bit_length() - 1) // 2


def exact_in(stage):
    def accept(levels):
        num, den, q = fit_of(*levels)
        return num != 0 and 512 * abs(num) % abs(den) == 0 and lowest_digit(q) == stage
    return accept


def remainder_below(sign):
    def accept(levels):
        num, den, q = fit_of(*levels)
        return 512 * abs(num) % abs(den) == abs(den) - 1 and q * sign > 0
    return accept


def bits_of(before_bit, after_bit):
    def accept(levels):
        return (levels[0] % 2, levels[2] % 2) == (before_bit, after_bit) and bit_sensitive(*levels)
    return accept


def neighbour_levels(rng, centre, low, accept, equal_later=False):
    """Magnitudes (before, centre, after) with neighbours from low up to the peak, chosen among those accepted."""
    options = [(before, centre, after) for before in range(low, centre)
               for after in range(low, centre + int(equal_later)) if accept((before, centre, after))]
    return rng.choice(options)


def weak_case(rng):
    # Let bit 0 of each neighbour decide the quotient, at 0 in the first two steps and at 1 in the others.
    plan = ((25, 0, 0), (27, 0, 0), (13, 1, 1), (18, 1, 0))
    coarse, turnaround, group_delay = rng.randrange(2 ** 26), 1_100_000, 20_000
    steps = []
    for peak, before_bit, after_bit in plan:
        accept = bits_of(before_bit, after_bit)
        step = placed_step(rng, peak, neighbour_levels(rng, 50, 42, accept))
        step.coarse, step.turnaround, step.group_delay = coarse, turnaround, group_delay
        result = step.run()
        assert result["t"] == peak and accept(result["magnitudes"][peak - 1:peak + 2])
        steps.append(step)
        coarse += rng.randrange(420, 900)
    fits = ", ".join("/".join(str(m) for m in s.result["magnitudes"][s.result["t"] - 1:s.result["t"] + 2])
                     for s in steps)
    peaks = ", ".join(str(s.result["t"]) for s in steps)
    description = f"M(t*)=50 at t*={peaks}, bit 0 of either neighbour changes q (M(t*-1)/M(t*)/M(t*+1) {fits})"
    return Case("weak", description, steps)


def divider_case(rng):
    # End the division exactly in each of the five stages, then twice with the remainder one below |den|.
    plan = [(5, exact_in(0)), (10, exact_in(1)), (15, exact_in(2)), (20, exact_in(3)), (28, exact_in(4)),
            (3, remainder_below(1)), (22, remainder_below(-1))]
    coarse, turnaround, group_delay = rng.randrange(2 ** 28), 2_400_000, 35_000
    steps = []
    for peak, accept in plan:
        centre = rng.randrange(2600, 3000)
        step = placed_step(rng, peak, neighbour_levels(rng, centre, int(0.85 * centre), accept, True))
        step.coarse, step.turnaround, step.group_delay = coarse, turnaround, group_delay
        result = step.run()
        assert result["t"] == peak and accept(result["magnitudes"][peak - 1:peak + 2])
        steps.append(step)
        coarse += rng.randrange(420, 900)
    fits = ", ".join(f"{s.result['num']}/{s.result['den']}" for s in steps)
    description = (f"512 num / den exact with the last digit in each divider stage, "
                   f"then with remainder |den|-1 (num/den {fits})")
    return Case("divider", description, steps)


def runner_up_case(rng):
    # Keep the two largest magnitudes in pass 0 at every lane count, the winner at the higher lane.
    plan = ((8, 0), (12, 4))
    for first, second in plan:
        for lanes in range(6, 13):
            assert model.point_pass(model.point_of_time(first), lanes) == 0
            assert model.point_pass(model.point_of_time(second), lanes) == 0
    coarse, turnaround, group_delay = rng.randrange(2 ** 30), 150_000, 4_000
    offset = 0x0C00
    steps = []
    for first, second in plan:
        seq, seq_long = draw_sequence(rng, 1)
        designer = Designer(seq, seq_long)
        levels = [rng.uniform(0.88, 0.94) for _ in range(model.POINTS)]
        levels[first], levels[second] = 1.0, 0.97
        shape = designer.shape(levels)
        largest = max(abs(v) for v in shape)
        for bins in range(int(1900 / largest / 512), 0, -1):
            step = Step(designer.samples(shape, 512 * bins + 256, offset), seq, seq_long, offset,
                        coarse, turnaround, group_delay)
            by_time = step.run()["magnitudes"]
            order = sorted(range(model.POINTS), key=lambda t: (-by_time[t], t))
            if order[:2] == [first, second] and by_time[second] > by_time[order[2]]:
                break
        else:
            raise RuntimeError(f"no step found with t={first} ahead of t={second}")
        steps.append(step)
        coarse += rng.randrange(420, 900)
    pairs = ", ".join(f"t={first} (point {model.point_of_time(first)}) ahead of t={second} "
                      f"(point {model.point_of_time(second)})" for first, second in plan)
    description = f"the two largest magnitudes both in pass 0: {pairs}"
    return Case("runner_up", description, steps)


def build_cases():
    rng = random.Random(SEED)
    yield realistic_case(rng, "workload", [1, 0, 1, 1, 0, 0, 1, 0],
                         "realistic steps, 32 and 96 bits, one turnaround and group delay")
    yield realistic_case(rng, "burst", [0, 1, 1, 0, 1], "realistic steps for back-to-back delivery")
    yield realistic_case(rng, "seq32", [0], "32-bit sequence, bits 95:32 random and ignored")
    yield realistic_case(rng, "seq96", [1], "96-bit sequence")
    yield flat_case(rng)
    yield edges_case(rng)
    yield ties_case(rng)
    yield round_ties_case(rng)
    yield fullscale_case(rng)
    yield weak_case(rng)
    yield divider_case(rng)
    yield runner_up_case(rng)


# Output

def step_line(step):
    fields = ((step.seq, 96), (step.offset, 16), (step.seq_long, 16), (step.coarse, 32),
              (step.turnaround, 32), (step.group_delay, 32), (step.result["frac_units"] & 0xFFFFFFFF, 32))
    value = 0
    for content, width in fields:
        assert 0 <= content < 2 ** width
        value = (value << width) | content
    return f"{value:064x}"


def sample_line(x_i, x_q):
    return f"{((x_i & 0xFFF) << 12) | (x_q & 0xFFF):06x}"


def readme_text(cases):
    rows = "\n".join(f"   * - {case.name}\n     - {len(case.steps)}\n     - {case.description}" for case in cases)
    return f"""Test cases
==========

These files are generated by ``model/gen_cases.py`` from the fixed seed
{SEED}. Do not edit them. Run ``make cases`` to regenerate them and
``make cases-check`` to compare the committed files with a fresh run.

Every case is a sequence of sounding steps. The samples are the GFSK
waveform of the step's sequence, delayed by up to 7.75 samples, on a
carrier that matches the step's offset, with noise, quantized to 12 bits.
The expected entries are those of ``model/rtt_model.py``.

A few cases need correlation values that a plain waveform will not give.
The ``ties`` step is the least-norm signal whose correlation is a flat floor
with two equal peaks. The ``round_ties`` steps start from a waveform and
receive the least-norm change that puts the peak and its neighbours into
chosen bins, so that the quotient is exact. The ``weak`` and ``divider``
steps are reshaped in the same way from weak waveforms, so that the peak and
its neighbours take chosen magnitudes. In ``weak`` bit 0 of either neighbour
changes the quotient, and in ``divider`` the division ends exactly in each
divider stage or leaves a remainder of one less than the denominator. The
``runner_up`` steps are least-norm signals like ``ties``, with the two
largest magnitudes in the same pass. The ``edges`` steps arrive
just before the first sample or past 8.5 samples, because nearer delays
leave the peak one or two points inside the window. The ``flat`` case
holds zero and constant samples, and ``fullscale45`` clips a strong
waveform at the 12-bit limits.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``<case>.samples.hex``
     - 400 a step
     - ``{{I[11:0], Q[11:0]}}``, 6 hex digits, two's complement
   * - ``<case>.steps.hex``
     - one a step
     - 64 hex digits, the fields below
   * - ``<case>.expect.hex``
     - one a step
     - 16 hex digits, the 64-bit result entry
   * - ``manifest.txt``
     - one a case
     - name, number of steps and a description, separated by blanks

The data files hold hex values only, one a line, for ``$readmemh``. The
step word holds these fields, most significant first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:160
     - ``mdm_seq[95:0]``
   * - 159:144
     - ``mdm_offset[15:0]``
   * - 143:128
     - bit 128 is ``mdm_seq_long``, the others are zero
   * - 127:96
     - coarse count C
   * - 95:64
     - turnaround T
   * - 63:32
     - group delay G
   * - 31:0
     - 128000 t* + 125 q, two's complement

The last field is the part of S256 that does not depend on C, T and G,
so you can form the expected time of arrival for a coarse count of your own
as the rounded (256 (2000 C - T - G) + field) / 256. The expected entries
use the coarse count in the step word. Every step of a case has the same
turnaround and group delay. For 32-bit steps, bits 95:32 of the sequence
are random and must be ignored.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - Content
{rows}
"""


def write_cases(cases, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for case in cases:
        assert len({(step.turnaround, step.group_delay) for step in case.steps}) == 1, case.name
        samples = [sample_line(*sample) for step in case.steps for sample in step.samples]
        (directory / f"{case.name}.samples.hex").write_text("\n".join(samples) + "\n")
        (directory / f"{case.name}.steps.hex").write_text("\n".join(step_line(s) for s in case.steps) + "\n")
        (directory / f"{case.name}.expect.hex").write_text(
            "\n".join(f"{s.result['entry']:016x}" for s in case.steps) + "\n")
    manifest = "\n".join(f"{case.name} {len(case.steps)} {case.description}" for case in cases)
    (directory / "manifest.txt").write_text(manifest + "\n")
    (directory / "README.rst").write_text(readme_text(cases))


def main():
    parser = argparse.ArgumentParser(description="Generate the Baarn-RTT test cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    start = time.monotonic()
    cases = []
    for case in build_cases():
        print(f"gen_cases: {case.name:12s} {len(case.steps)} steps  {case.description}", flush=True)
        cases.append(case)
    write_cases(cases, args.out)
    print(f"gen_cases: wrote {len(cases)} cases to {args.out} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
