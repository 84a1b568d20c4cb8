#!/usr/bin/env python3
# Replica word vectors from the reference model

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rtt_model import SAMPLES, replica_word  # noqa: E402

# Each case is a sequence and its length flag, upper bits set where they must be ignored
CASES = [
    (0x9E3779B97F4A7C15F39CC060, 1),
    (0xFFFF0000DEADBEEF5A5A5A5A, 0),
    ((1 << 96) - 1, 1),
    (0x123456789ABCDEF000000000, 0),
    (0x0F0F0F0F0F0F0F0F0F0F0F0F, 1),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vectors.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sequences.hex", "w") as handle:
        for seq, seq_long in CASES:
            handle.write(f"{(seq_long << 96) | seq:025x}\n")
    with open(out / "words.hex", "w") as handle:
        for seq, seq_long in CASES:
            length = 96 if seq_long else 32
            masked = seq & ((1 << length) - 1)
            for n in range(SAMPLES):
                handle.write(f"{replica_word(masked, seq_long, n):08x}\n")
    print(f"vectors: {len(CASES)} sequences, {len(CASES) * SAMPLES} words in {out}")


if __name__ == "__main__":
    main()
