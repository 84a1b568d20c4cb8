#!/usr/bin/env python3
# Baarn-RTT replica table candidates

import cmath
import itertools
import math
import sys

from gen_tables import gaussian_phase, round_half_up
from rtt_tables import PULSE

ENTRIES = 256
PHASES = 4
LOWEST, HIGHEST = -8, 7
RADIUS = 7
OCTANT = ENTRIES // 8


def turn(phi):
    return 2 * math.pi * phi / ENTRIES


# Grid cases of the projection

def grid_cases(phase):
    """(phi, exact phase in turns) of every symbol triple, pulse offset and settled quadrant that a phase reaches."""
    cases = []
    for start in range(0, 16, 4):
        r = (start - phase) % 16
        for later, current, earlier in itertools.product((1, -1), repeat=3):
            for quadrant in range(4):
                phi = (64 * quadrant + later * PULSE[r] + current * PULSE[16 + r] + earlier * PULSE[32 + r]) % ENTRIES
                exact = 0.25 * (quadrant + later * gaussian_phase((r - 24) / 16)
                                + current * gaussian_phase((r - 8) / 16) + earlier * gaussian_phase((r + 8) / 16))
                cases.append((phi, exact))
    return cases


CASES = [grid_cases(p) for p in range(PHASES)]


def projections(cos, sin, on_index=False):
    """Mean projection of the table entry onto the exact phase, or onto the index's own angle, for each phase."""
    result = []
    for cases in CASES:
        total = 0.0
        for phi, exact in cases:
            angle = turn(phi) if on_index else 2 * math.pi * exact
            total += cos[phi] * math.cos(angle) + sin[phi] * math.sin(angle)
        result.append(total / len(cases))
    return result


def spread(values):
    return max(values) - min(values)


def reached_steps():
    """Octant steps 0 to 32 that some phase reaches, folded by the symmetry of the circle."""
    steps = set()
    for cases in CASES:
        for phi, _ in cases:
            step = phi % 64
            steps.add(min(step, 64 - step))
    return sorted(steps)


# Table construction

def from_octant(octant):
    """Full cos and sin tables from the entries of steps 0 to 32, mirrored about 1/8 turn and rotated."""
    assert len(octant) == OCTANT + 1
    assert octant[0][1] == 0 and octant[OCTANT][0] == octant[OCTANT][1]
    cos, sin = [], []
    for phi in range(ENTRIES):
        quadrant, step = divmod(phi, 64)
        i, q = octant[step] if step <= OCTANT else octant[64 - step][::-1]
        for _ in range(quadrant):
            i, q = -q, i
        cos.append(i)
        sin.append(q)
    return cos, sin


def octant_points(step):
    """4-bit points of the first octant that keep the table symmetric at this step."""
    points = [(i, q) for i in range(HIGHEST + 1) for q in range(i + 1)]
    if step == 0:
        points = [(i, q) for i, q in points if q == 0]
    if step == OCTANT:
        points = [(i, q) for i, q in points if i == q]
    return points


def nearest_points(step, count):
    target = RADIUS * cmath.exp(1j * turn(step))
    return sorted(octant_points(step), key=lambda z: abs(complex(*z) - target))[:count]


def release_octant():
    cos, sin = release_1_0()
    return [(cos[k], sin[k]) for k in range(OCTANT + 1)]


# Candidates

def release_1_0():
    # Build the release 1.0 table here, because the generator's own functions return the current table
    return ([round_half_up(RADIUS * math.cos(turn(phi))) for phi in range(ENTRIES)],
            [round_half_up(RADIUS * math.sin(turn(phi))) for phi in range(ENTRIES)])


RING = (49, 53)


def ring_points(step):
    """First-octant points within 4% above 7 in magnitude, (7,0), (7,1), (7,2), (6,4) and (5,5), by angle error."""
    ring = [z for z in octant_points(step) if RING[0] <= z[0] ** 2 + z[1] ** 2 <= RING[1]]
    return sorted(ring, key=lambda z: abs(math.atan2(z[1], z[0]) - turn(step)))


def equal_magnitude():
    return from_octant([ring_points(step)[0] for step in range(OCTANT + 1)])


PROJECTION_STRIP = 1.0


def equal_projection():
    """Each entry's projection onto its own angle as close to one level as the grid allows."""
    def pick(step, level):
        angle = turn(step)
        strip = [z for z in octant_points(step)
                 if abs(z[1] * math.cos(angle) - z[0] * math.sin(angle)) <= PROJECTION_STRIP]
        return min(strip, key=lambda z: abs(z[0] * math.cos(angle) + z[1] * math.sin(angle) - level))

    # Choose the level with the smallest worst-case deviation over the octant
    def worst(level):
        deviations = []
        for step in range(OCTANT + 1):
            i, q = pick(step, level)
            deviations.append(abs(i * math.cos(turn(step)) + q * math.sin(turn(step)) - level))
        return max(deviations)

    level = min((6.5 + k / 100 for k in range(101)), key=worst)
    return from_octant([pick(step, level) for step in range(OCTANT + 1)])


def folded_weights():
    """Per phase and octant step, the sums of cos and sin of the exact phase folded into the first octant.

    A table built by from_octant projects onto the exact phase as i cos + q sin of the folded angle, so the
    projection of each phase is linear in the octant entries.
    """
    weights = [[[0.0, 0.0] for _ in range(OCTANT + 1)] for _ in range(PHASES)]
    for p, cases in enumerate(CASES):
        for phi, exact in cases:
            quadrant, step = divmod(phi, 64)
            angle = 2 * math.pi * exact - quadrant * math.pi / 2
            if step > OCTANT:
                step, angle = 64 - step, math.pi / 2 - angle
            weights[p][step][0] += math.cos(angle) / len(cases)
            weights[p][step][1] += math.sin(angle) / len(cases)
    return weights


def search_octant(choices, score):
    """Octant whose reached steps take one of their nearest points, the others as release 1.0, at the lowest score.

    score(changed, projections, error, variance) ranks a choice, or returns None to reject it. The error is the
    summed distance from 7 e^(j phi) over the reached steps, and the variance is that of the entry's gain around
    the mean projection over every grid case, relative to the square of that mean. The search scores every
    pair of choices for the two halves of the reached steps.
    """
    weights = folded_weights()
    base = release_octant()
    steps = reached_steps()
    shares = [sum(len([1 for phi, _ in cases if min(phi % 64, 64 - phi % 64) == step]) / len(cases) / PHASES
                  for cases in CASES) for step in range(OCTANT + 1)]

    def halves(part):
        for picks in itertools.product(*(nearest_points(step, choices) for step in part)):
            values = [sum(i * weights[p][step][0] + q * weights[p][step][1] for step, (i, q) in zip(part, picks))
                      for p in range(PHASES)]
            error = sum(abs(complex(*point) - RADIUS * cmath.exp(1j * turn(step))) ** 2
                        for step, point in zip(part, picks))
            power = sum(shares[step] * (point[0] ** 2 + point[1] ** 2) for step, point in zip(part, picks))
            changed = sum(point != base[step] for step, point in zip(part, picks))
            yield picks, values, error, power, changed

    middle = len(steps) // 2
    first = list(halves(steps[:middle]))
    second = list(halves(steps[middle:]))
    best = None
    for picks_a, values_a, error_a, power_a, changed_a in first:
        for picks_b, values_b, error_b, power_b, changed_b in second:
            values = [a + b for a, b in zip(values_a, values_b)]
            mean = sum(values) / PHASES
            key = score(changed_a + changed_b, values, error_a + error_b, (power_a + power_b) / mean ** 2 - 1)
            if key is not None and (best is None or key < best[0]):
                best = (key, picks_a + picks_b)
    if best is None:
        raise ValueError("no octant meets the score's limits")
    octant = list(base)
    for step, point in zip(steps, best[1]):
        octant[step] = point
    return octant


def balanced():
    """Nearest three points at every reached step, the four projections closest to equal, then the least error."""
    return from_octant(search_octant(3, lambda changed, values, error, variance: (round(spread(values), 4), error)))


UNIFORM_SPREAD = 0.002


def uniform():
    """Nearest three points at every reached step, projections within 0.002, then the least gain variance."""
    def score(changed, values, error, variance):
        return variance if spread(values) <= UNIFORM_SPREAD else None
    return from_octant(search_octant(3, score))


FEWEST_SPREAD = 0.01


def fewest_changes():
    """Fewest octant entries changed from release 1.0 that bring the spread to 0.01 or less."""
    def score(changed, values, error, variance):
        return (changed, spread(values)) if spread(values) <= FEWEST_SPREAD else None
    return from_octant(search_octant(3, score))


CANDIDATES = {
    "release_1_0": release_1_0,
    "equal_magnitude": equal_magnitude,
    "equal_projection": equal_projection,
    "balanced": balanced,
    "uniform": uniform,
    "fewest_changes": fewest_changes,
}


# Table of release 1.1

def replica_table():
    """Replica cos and sin tables of release 1.1, the fewest changes from release 1.0 with equal projections."""
    return fewest_changes()


def check_replica_table():
    cos, sin = replica_table()
    check_range(cos, sin)

    # Keep the table symmetric, so that every quadrant and mirror image sees the same entries
    for phi in range(ENTRIES):
        assert (cos[(phi + 64) % ENTRIES], sin[(phi + 64) % ENTRIES]) == (-sin[phi], cos[phi]), phi
        assert (cos[-phi % ENTRIES], sin[-phi % ENTRIES]) == (cos[phi], -sin[phi]), phi

    values = projections(cos, sin)
    assert spread(values) <= FEWEST_SPREAD, f"projections {values} spread more than {FEWEST_SPREAD}"


# Checks

def check_range(cos, sin):
    assert len(cos) == ENTRIES and len(sin) == ENTRIES, "a replica table needs 256 entries each"
    for value in list(cos) + list(sin):
        assert isinstance(value, int) and LOWEST <= value <= HIGHEST, f"replica entry {value} outside -8 to 7"


def gain_deviation(cos, sin):
    """RMS distance of the entry from its mean projection onto the exact phase, over every grid case, relative."""
    gains = [complex(cos[phi], sin[phi]) * cmath.exp(-2j * math.pi * exact) for cases in CASES for phi, exact in cases]
    mean = sum(g.real for g in gains) / len(gains)
    return math.sqrt(sum(abs(g - mean) ** 2 for g in gains) / len(gains)) / mean


def magnitude_error(cos, sin):
    sizes = [math.hypot(i, q) for i, q in zip(cos, sin)]
    mean = sum(sizes) / len(sizes)
    return max(abs(s - mean) for s in sizes) / mean


def angle_error(cos, sin):
    errors = []
    for phi, (i, q) in enumerate(zip(cos, sin)):
        difference = math.atan2(q, i) - turn(phi)
        errors.append(abs(math.remainder(difference, 2 * math.pi)))
    return math.degrees(max(errors))


def main():
    release = release_1_0()
    print(f"replica_tables: reached octant steps {reached_steps()}")
    print(f"replica_tables: {'table':17s} {'phase 0':>8s} {'phase 1':>8s} {'phase 2':>8s} {'phase 3':>8s}"
          f" {'spread':>14s} {'gain':>6s} {'magnitude':>9s} {'angle':>7s} {'changed':>7s}")
    for name, build in CANDIDATES.items():
        cos, sin = build()
        check_range(cos, sin)
        exact = projections(cos, sin)
        index = projections(cos, sin, on_index=True)
        changed = sum(a != b for a, b in zip(release[0] + release[1], cos + sin))
        mean = sum(exact) / len(exact)
        print(f"replica_tables: {name:17s} " + " ".join(f"{v:8.4f}" for v in exact)
              + f" {spread(exact):6.4f} ({100 * spread(exact) / mean:4.2f}%)"
              + f" {100 * gain_deviation(cos, sin):5.1f}% {100 * magnitude_error(cos, sin):8.1f}%"
              + f" {angle_error(cos, sin):6.2f}d {changed:7d}")
        if max(abs(a - b) for a, b in zip(exact, index)) >= 0.00005:
            print(f"replica_tables: {'  on index angle':17s} " + " ".join(f"{v:8.4f}" for v in index)
                  + f" {spread(index):6.4f} ({100 * spread(index) / mean:4.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
