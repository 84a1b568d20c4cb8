#!/usr/bin/env python3
"""Skew check on a clk_core arrival report."""
import re
import sys

CORNERS = ("slow", "fast")

if len(sys.argv) != 3:
    sys.exit("usage: check_clock_skew.py SKEW_REPORT LIMIT_NS")
path = sys.argv[1]
try:
    limit = float(sys.argv[2])
    lines = open(path).read().splitlines()
except ValueError:
    sys.exit(f"check_clock_skew: FAIL the limit '{sys.argv[2]}' is not a number")
except OSError as error:
    sys.exit(f"check_clock_skew: FAIL {error}")

# Read one line per corner and kind of sink
spans = {}
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = re.fullmatch(r"(\w+) (register|memory) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+) (\S+)", line)
    if not match:
        sys.exit(f"check_clock_skew: FAIL {path}:{number} cannot be read: {line}")
    corner, kind, count, earliest, latest, mean, spread, first, last = match.groups()
    if (corner, kind) in spans:
        sys.exit(f"check_clock_skew: FAIL {corner} {kind} is listed twice")
    spans[corner, kind] = (float(earliest), first, float(latest), last, float(mean), int(count))

# Hold the spread over registers and memories at each corner to the limit
failures = 0
for corner in CORNERS:
    if (corner, "register") not in spans:
        sys.exit(f"check_clock_skew: FAIL {path} has no register line for the {corner} corner")
    kinds = [spans[corner, kind] for kind in ("register", "memory") if (corner, kind) in spans]
    earliest, first = min((item[0], item[1]) for item in kinds)
    latest, last = max((item[2], item[3]) for item in kinds)
    spread = latest - earliest
    verdict = "ok" if spread <= limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_clock_skew: {corner} spread {spread:.3f} ns from {earliest:.3f} ({first}) to {latest:.3f} ({last}), {verdict}")
    if (corner, "memory") in spans:
        memory_mean = spans[corner, "memory"][4]
        register_mean = spans[corner, "register"][4]
        print(f"check_clock_skew: {corner} memories {memory_mean - register_mean:+.3f} ns from the register mean")
if failures:
    sys.exit(f"check_clock_skew: FAIL clk_core arrivals spread by more than {limit} ns at {failures} corners")
print(f"check_clock_skew: PASS, clk_core within {limit} ns at {' and '.join(CORNERS)}")
