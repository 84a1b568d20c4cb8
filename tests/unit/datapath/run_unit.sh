#!/usr/bin/env bash
# Build and run one unit testbench in Verilator and in Icarus
#
# Usage: run_unit.sh OUT_DIR TOP [NAME=VALUE ...] -- FILE...
# OUT_DIR holds the vectors and count.txt, whose lines become plusargs.
# NAME=VALUE sets a testbench parameter. Passes only when both
# simulators print a PASS line and no FAIL line.
set -euo pipefail

out=$1
top=$2
shift 2
verilator_params=()
icarus_params=()
while [[ $# -gt 0 && $1 != -- ]]; do
    verilator_params+=("-G$1")
    icarus_params+=("-P$top.$1")
    shift
done
[[ ${1:-} == -- ]] || { echo "run_unit: missing -- before the file list" >&2; exit 1; }
shift
files=()
for file in "$@"; do
    [[ -f $file ]] || { echo "run_unit: missing $file" >&2; exit 1; }
    files+=("$(realpath "$file")")
done
for tool in verilator iverilog vvp; do
    command -v $tool >/dev/null || { echo "run_unit: $tool not found" >&2; exit 1; }
done
[[ -f $out/count.txt ]] || { echo "run_unit: missing $out/count.txt" >&2; exit 1; }
plusargs=$(awk 'NF == 2 {printf "+%s=%s ", $1, $2}' "$out/count.txt")
rtl=$(realpath rtl)
sram=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check the log of one run
check() {
    local log=$1 simulator=$2
    if grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
        echo "run_unit: $top failed in $simulator, see $log" >&2
        return 1
    fi
    grep '^PASS' "$log" | sed "s/^/run_unit: $simulator: /"
}

# Run in Verilator
echo "run_unit: building $top in Verilator"
timeout 600 verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNDRIVEN \
    -DFUNCTIONAL -I"$rtl" -I"$sram" --top-module "$top" "${verilator_params[@]}" \
    -Mdir "$out/verilator" -o sim "${files[@]}" >"$out/verilator.build.log" 2>&1 \
    || { echo "run_unit: Verilator build failed, see $out/verilator.build.log" >&2; exit 1; }
(cd "$out" && timeout 300 ./verilator/sim $plusargs >verilator.log 2>&1) || true
check "$out/verilator.log" verilator

# Run in Icarus, four-state
echo "run_unit: building $top in Icarus"
timeout 600 iverilog -g2012 -DFUNCTIONAL -I"$rtl" -I"$sram" -s "$top" "${icarus_params[@]}" \
    -o "$out/icarus.vvp" "${files[@]}" >"$out/icarus.build.log" 2>&1 \
    || { echo "run_unit: Icarus build failed, see $out/icarus.build.log" >&2; exit 1; }
(cd "$out" && timeout 900 vvp -n icarus.vvp $plusargs >icarus.log 2>&1) || true
check "$out/icarus.log" icarus
