#!/usr/bin/env bash
# Show that the datapath unit checks fail on bad inputs
#
# Usage: check_bad.sh OUT_DIR
set -uo pipefail

out=${1:?usage: check_bad.sh OUT_DIR}
failures=0
rm -rf "$out"
mkdir -p "$out"

# Expect a command to fail with a message naming the cause
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    echo "check_bad: $name"
    if "$@" >"$out/$name.log" 2>&1; then
        echo "check_bad: $name passed on a bad input" >&2
        failures=$((failures + 1))
    elif ! grep -q "$pattern" "$out/$name.log"; then
        echo "check_bad: $name failed without '$pattern', see $out/$name.log" >&2
        failures=$((failures + 1))
    else
        echo "check_bad: $name fails as it should"
    fi
}

# One wrong bit in an expected time of arrival
python3 tests/unit/datapath/gen_vectors.py timestamp "$out/timestamp" >/dev/null || exit 1
python3 - "$out/timestamp/expected.hex" <<'PY' || exit 1
import sys
lines = open(sys.argv[1]).read().split()
lines[4] = f"{int(lines[4], 16) ^ 1:0{len(lines[4])}x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
expect_failure wrong_entry "failed in verilator" \
    tests/unit/datapath/run_unit.sh "$out/timestamp" tb_rtt_timestamp -- tests/unit/rtt_timestamp/tb_rtt_timestamp.sv rtl/rtt_timestamp.sv
grep -m1 '^FAIL' "$out/timestamp/verilator.log" | sed 's/^/check_bad:   /'

# A vector directory without its count file
mkdir -p "$out/empty"
expect_failure missing_count "missing .*count.txt" \
    tests/unit/datapath/run_unit.sh "$out/empty" tb_rtt_timestamp -- tests/unit/rtt_timestamp/tb_rtt_timestamp.sv rtl/rtt_timestamp.sv

# A missing RTL file in the synthesis check
expect_failure missing_rtl "missing rtl/rtt_missing.sv" \
    tests/unit/datapath/synth_module.sh "$out/synth" rtt_timestamp -- rtl/rtt_missing.sv

if [[ $failures -ne 0 ]]; then
    echo "check_bad: $failures checks did not fail as they should" >&2
    exit 1
fi
echo "check_bad: every check failed on its bad input"
