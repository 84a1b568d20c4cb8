#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

check=scan_sim
cd "$(dirname "$0")/.."
source scripts/dft_common.sh

(( $# >= 1 && $# <= 2 )) || fail "usage: scripts/scan_sim.sh DATABASE.odb|NETLIST.v [CHAIN_REPORT]"
design=$1
report=${2:-build/flow/reports/scan_chains.txt}
work=${DFT_OUT:-build/dft/scan_sim}
bench=tests/dft/scan_shift_tb.sv
chain_count=8
mkdir -p "$work"

need_tools iverilog vvp timeout
need_kit
need_files "$bench" "$report"
[[ -f $design ]] || fail "$design is missing, run make place first"

# Read the expected chain lengths
lengths=()
line_number=0
while IFS= read -r line || [[ -n $line ]]; do
    line_number=$((line_number + 1))
    if [[ $line =~ ^chain\ ([0-9]+)\ flops\ ([0-9]+)\ first\ [^\ ]+\ last\ [^\ ]+$ ]]; then
        chain=${BASH_REMATCH[1]}
        (( chain < chain_count )) || fail "$report line $line_number names chain $chain"
        [[ -z ${lengths[chain]:-} ]] || fail "$report gives chain $chain twice"
        lengths[chain]=${BASH_REMATCH[2]}
    else
        fail "cannot parse $report line $line_number: $line"
    fi
done <"$report"
plusargs=()
for (( chain = 0; chain < chain_count; chain++ )); do
    [[ -n ${lengths[chain]:-} ]] || fail "$report has no line for chain $chain"
    plusargs+=("+length$chain=${lengths[chain]}")
done
echo "$check: $report gives chain lengths ${lengths[*]}"

# Build the netlist, the cell models and the simulation
netlist_of "$design" "$work"
cell_models "$work"
run_logged "compile of $netlist" 300 "$work/compile.log" \
    iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$bench" "$netlist" "$cells" "$cell_dir/sg13g2_udp.v" "${sram_models[@]}"

# Shift and judge
log=$work/scan_shift.log
echo "$check: shifting, log in $log"
run_logged "shift simulation" 600 "$log" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}"
grep -E '^(chain|ERROR)' "$log" | head -n 40
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -n 1)
if [[ $verdict != "SCAN PASS" ]] || grep -q -e '^ERROR' -e 'SCAN FAIL' "$log"; then
    fail "${verdict:-no verdict} for $design, see $log"
fi
[[ $(grep -c -E '^chain [0-9]+ length .* PASS$' "$log") -eq $chain_count ]] || fail "not every chain reported, see $log"
echo "$check: PASS, $chain_count chains of $design shift cleanly"
