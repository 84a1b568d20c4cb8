#!/usr/bin/env python3
# One step and its result entry from the reference model

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rtt_model import SAMPLES, replica_words, run_step, unpack_word  # noqa: E402

SEQ = 0x9E3779B97F4A7C15F39CC060
SEQ_LONG = 1
OFFSET = 0x0000
COARSE = 0xFFFF_F000
TURNAROUND = 123_456
GROUP_DELAY = 7_890


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vectors.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # Delay the phase-0 replica by three samples and scale it up
    words = replica_words(SEQ, SEQ_LONG)
    samples = [(0, 0)] * 3 + [(256 * unpack_word(w, 0)[0], 256 * unpack_word(w, 0)[1]) for w in words[:SAMPLES - 3]]
    result = run_step(samples, SEQ, SEQ_LONG, OFFSET, COARSE, TURNAROUND, GROUP_DELAY)

    with open(out / "samples.hex", "w") as handle:
        for x_i, x_q in samples:
            handle.write(f"{((x_i & 0xFFF) << 12) | (x_q & 0xFFF):06x}\n")
    with open(out / "step.hex", "w") as handle:
        for value in (SEQ, SEQ_LONG, OFFSET, COARSE, TURNAROUND, GROUP_DELAY, result["entry"]):
            handle.write(f"{value:x}\n")
    print(f"vectors: t*={result['t']} q={result['q']} entry={result['entry']:016x}")


if __name__ == "__main__":
    main()
