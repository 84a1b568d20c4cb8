#!/usr/bin/env python3
"""Stage balance check on a stage arrival report."""
import re
import sys

SPREAD_NS = 1.5
PIPELINE = range(1, 12)

if len(sys.argv) != 2:
    sys.exit("usage: check_stages.py STAGE_REPORT")
path = sys.argv[1]
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit(f"check_stages: FAIL {error}")

# Read one line per stage
stages = {}
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = re.fullmatch(r"s(\d+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+)", line)
    if not match:
        sys.exit(f"check_stages: FAIL {path}:{number} cannot be read: {line}")
    stage, count, arrival, slack, endpoint = match.groups()
    if int(stage) in stages:
        sys.exit(f"check_stages: FAIL stage s{stage} is listed twice")
    stages[int(stage)] = (float(arrival), float(slack), endpoint)

# Require each stage of the pipeline, s1 to s11, and no other
missing = [f"s{stage}" for stage in PIPELINE if stage not in stages]
if missing:
    sys.exit(f"check_stages: FAIL {path} has no line for {', '.join(missing)}")
extra = [f"s{stage}" for stage in sorted(stages) if stage not in PIPELINE]
if extra:
    sys.exit(f"check_stages: FAIL {path} lists {', '.join(extra)}, which the pipeline does not have")

# Hold every stage within 1.5 ns of the slowest
slowest = max(arrival for arrival, _, _ in stages.values())
failures = []
for stage in sorted(stages):
    arrival, slack, endpoint = stages[stage]
    short = slowest - arrival
    verdict = "ok" if short <= SPREAD_NS else "FAIL"
    if verdict == "FAIL":
        failures.append(f"s{stage}")
    print(f"check_stages: s{stage} {arrival:6.3f} ns, {short:5.3f} ns under the slowest, slack {slack:6.3f} ns, {verdict} ({endpoint})")
if failures:
    sys.exit(f"check_stages: FAIL {len(failures)} stages are more than {SPREAD_NS} ns faster than the slowest ({slowest:.3f} ns): {', '.join(failures)}")
print(f"check_stages: PASS, {len(stages)} stages within {SPREAD_NS} ns of {slowest:.3f} ns")
