#!/usr/bin/env python3
# Baarn-RTT reference model

import sys
from functools import lru_cache

from rtt_tables import DEROT_COS, DEROT_SIN, PULSE, REP_COS, REP_SIN

SAMPLES = 400
POINTS = 32
PHASES = 4
LAGS = 8
SAMPLE_LIMIT = 2047
ACCUMULATOR_BITS = 25
MAGNITUDE_SHIFT = 9
SQUARE_SHIFT = 7
QUOTIENT_BITS = 10
SUM_BITS = 54
UNITS_PER_SAMPLE = 2000


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value):
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, value))


# Derotator

def derotator_index(m, offset):
    return ((m * offset) & 0xFFFF) >> 8


def derotate_sample(x_i, x_q, index):
    """Return (y_I, y_Q, saturated) for one sample at table index i."""
    cos, sin = DEROT_COS[index], DEROT_SIN[index]
    raw_i = (x_i * cos + x_q * sin + 1024) >> 11
    raw_q = (x_q * cos - x_i * sin + 1024) >> 11
    y_i, y_q = saturate(raw_i), saturate(raw_q)
    return y_i, y_q, (y_i, y_q) != (raw_i, raw_q)


def derotate_all(samples, offset):
    """Return the derotated samples and the number of saturated ones."""
    derotated, saturations = [], 0
    for m, (x_i, x_q) in enumerate(samples):
        y_i, y_q, saturated = derotate_sample(x_i, x_q, derotator_index(m, offset))
        derotated.append((y_i, y_q))
        saturations += saturated
    return derotated, saturations


def derotate(samples, offset):
    return derotate_all(samples, offset)[0]


# GFSK replica

def sequence_length(seq_long):
    return 96 if seq_long else 32


@lru_cache(maxsize=64)
def symbols(seq, seq_long):
    return tuple(1 if (seq >> k) & 1 else -1 for k in range(sequence_length(seq_long)))


def replica_phase(seq, seq_long, position):
    """Replica phase phi(x) in 1/256 turn at grid position x (16 a symbol)."""
    values = symbols(seq, seq_long)

    def symbol(k):
        return values[k] if 0 <= k < len(values) else 0

    s, r = position // 16, position % 16
    settled = sum(values[:max(0, s - 1)])
    phi = 64 * settled + symbol(s + 1) * PULSE[r] + symbol(s) * PULSE[16 + r] + symbol(s - 1) * PULSE[32 + r]
    return phi % 256


def replica_word(seq, seq_long, n):
    # Leave word 0 empty, because the waveform's start reaches it on the late side of the peak only
    if n == 0 or n >= 4 * sequence_length(seq_long):
        return 0
    word = 0
    for p in range(PHASES):
        phi = replica_phase(seq, seq_long, 4 * n - p)
        nibbles = ((REP_COS[phi] & 0xF) << 4) | (REP_SIN[phi] & 0xF)
        word |= nibbles << (8 * p)
    return word


@lru_cache(maxsize=64)
def replica_words(seq, seq_long):
    seq &= (1 << sequence_length(seq_long)) - 1
    return tuple(replica_word(seq, seq_long, n) for n in range(SAMPLES))


def unpack_word(word, p):
    byte = (word >> (8 * p)) & 0xFF
    return to_signed(byte >> 4, 4), to_signed(byte, 4)


# Correlation

def point_time(c):
    return 4 * (c % LAGS) + c // LAGS


def point_of_time(t):
    return LAGS * (t % 4) + t // 4


def point_pass(c, lanes):
    return c // lanes


@lru_cache(maxsize=64)
def _replica_columns(words):
    columns = []
    for p in range(PHASES):
        replica = [unpack_word(w, p) for w in words]
        columns.append(([v[0] for v in replica], [v[1] for v in replica]))
    return columns


def correlate(derotated, words):
    """Return the accumulator pair (X_re, X_im) of every point c."""
    y_i = [v[0] for v in derotated] + [0] * LAGS
    y_q = [v[1] for v in derotated] + [0] * LAGS
    result = [None] * POINTS
    for p, (r_i, r_q) in enumerate(_replica_columns(tuple(words))):
        for lag in range(LAGS):
            tap_i = y_i[lag:lag + SAMPLES]
            tap_q = y_q[lag:lag + SAMPLES]
            real = sum(map(int.__mul__, tap_i, r_i)) + sum(map(int.__mul__, tap_q, r_q))
            imag = sum(map(int.__mul__, tap_q, r_i)) - sum(map(int.__mul__, tap_i, r_q))
            c = LAGS * p + lag
            assert fits_signed(real, ACCUMULATOR_BITS) and fits_signed(imag, ACCUMULATOR_BITS), \
                f"accumulator overflow at point {c}: {real}, {imag}"
            result[c] = (real, imag)
    return result


# Magnitude and peak

def magnitude(real, imag):
    a_i, a_q = real >> MAGNITUDE_SHIFT, imag >> MAGNITUDE_SHIFT
    return ((a_i * a_i) >> SQUARE_SHIFT) + ((a_q * a_q) >> SQUARE_SHIFT)


def magnitudes(correlations):
    by_time = [0] * POINTS
    for c, (real, imag) in enumerate(correlations):
        by_time[point_time(c)] = magnitude(real, imag)
    return by_time


def peak(by_time):
    """Time index of the largest magnitude, the smaller index on a tie."""
    best = 0
    for t in range(1, POINTS):
        if by_time[t] > by_time[best]:
            best = t
    return best


# Fit and divider

def divide(num, den):
    """Quotient trunc(512 num / den) formed as the hardware does it, on magnitudes."""
    dividend, divisor = abs(num) * 512, abs(den)
    quotient, remainder = 0, dividend
    for bit in reversed(range(QUOTIENT_BITS)):
        if remainder >= divisor << bit:
            remainder -= divisor << bit
            quotient |= 1 << bit
    assert remainder < divisor, "quotient exceeds the divider width"
    return -quotient if (num < 0) != (den < 0) else quotient


def fit(by_time, t):
    """Return (num, den, q, edge) for the peak at time index t."""
    if t in (0, POINTS - 1):
        return 0, 0, 0, True
    before, centre, after = by_time[t - 1], by_time[t], by_time[t + 1]
    num = before - after
    den = before + after - 2 * centre
    assert den < 0 and abs(num) <= abs(den), (num, den)
    q = divide(num, den)
    sign = -1 if (num < 0) != (den < 0) else 1
    assert q == sign * (abs(512 * num) // abs(den)) and -511 <= q <= 512, (num, den, q)
    return num, den, q, False


# Time of arrival

def frac_units(t, q):
    return 128000 * t + 125 * q


def toa_sum(coarse, turnaround, group_delay, t, q):
    s256 = 256 * (UNITS_PER_SAMPLE * coarse - turnaround - group_delay) + frac_units(t, q)
    assert fits_signed(s256, SUM_BITS), s256
    return s256


def round_sum(s256):
    """Round S256 / 256 to the nearest integer, ties away from zero."""
    return (s256 + 128) >> 8 if s256 >= 0 else (s256 + 127) >> 8


def toa(coarse, turnaround, group_delay, t, q):
    """Return (S256, time of arrival modulo 2^32)."""
    for value in (coarse, turnaround, group_delay):
        assert 0 <= value < 2 ** 32
    s256 = toa_sum(coarse, turnaround, group_delay, t, q)
    return s256, round_sum(s256) & 0xFFFFFFFF


def result_entry(time_of_arrival, peak_magnitude, t, edge):
    assert 0 <= time_of_arrival < 2 ** 32 and 0 <= peak_magnitude < 2 ** 25 and 0 <= t < POINTS
    return time_of_arrival | (peak_magnitude << 32) | (t << 57) | (int(edge) << 62)


def split_entry(entry):
    return {"toa": entry & 0xFFFFFFFF, "magnitude": (entry >> 32) & 0x1FFFFFF,
            "t": (entry >> 57) & 0x1F, "edge": bool((entry >> 62) & 1), "spare": entry >> 63}


# Step

def run_step(samples, seq, seq_long, offset, coarse, turnaround, group_delay):
    assert len(samples) == SAMPLES
    for x_i, x_q in samples:
        assert -2048 <= x_i <= 2047 and -2048 <= x_q <= 2047
    offset &= 0xFFFF
    derotated, saturations = derotate_all(samples, offset)
    words = replica_words(seq, seq_long)
    correlations = correlate(derotated, words)
    by_time = magnitudes(correlations)
    t = peak(by_time)
    num, den, q, edge = fit(by_time, t)
    s256, time_of_arrival = toa(coarse, turnaround, group_delay, t, q)
    entry = result_entry(time_of_arrival, by_time[t], t, edge)
    return {"derotated": derotated, "saturations": saturations,
            "words": words, "correlations": correlations, "magnitudes": by_time,
            "t": t, "num": num, "den": den, "q": q, "edge": edge,
            "frac_units": frac_units(t, q), "s256": s256, "toa": time_of_arrival,
            "entry": entry}


def self_test():
    print("rtt_model: derotator saturation")
    assert derotate_sample(1500, 1500, derotator_index(1, 8192)) == (2047, 0, True)

    print("rtt_model: rounding ties")
    assert round_sum(256 * 1_000_000 + 125 * -128) == 999_938
    assert round_sum(-256 * 1_000_000 + 125 * 128) == -999_938

    print("rtt_model: zero step")
    result = run_step([(0, 0)] * SAMPLES, 0x5A5A_5A5A, 0, 0x1234, 7, 0, 0)
    assert result["t"] == 0 and result["edge"] and result["entry"] == result_entry(14000, 0, 0, True)

    print("rtt_model: replica step")
    seq = 0x9E37_79B9_7F4A_7C15_F39C_C060
    words = replica_words(seq, 1)
    samples = [(0, 0)] * 3 + [(256 * unpack_word(w, 0)[0], 256 * unpack_word(w, 0)[1]) for w in words[:SAMPLES - 3]]
    result = run_step(samples, seq, 1, 0, 1000, 5, 5)
    estimate = result["t"] + result["q"] / 1024
    assert abs(estimate - 12) < 3 and not result["edge"], (result["t"], result["q"])
    print(f"rtt_model: t*={result['t']} q={result['q']} entry={result['entry']:016x}")
    print("rtt_model: self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
