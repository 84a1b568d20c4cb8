#!/usr/bin/env bash
# Bad-input tests of the DFT simulations
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${DFT_OUT:-build/dft/tests}
good_db=${SCAN_DESIGN:-build/flow/place.odb}
report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
mkdir -p "$work"
passed=0
failed=0

for file in "$good_db" "$report"; do
    [[ -f $file ]] || { echo "dft tests: $file is missing, run make place first" >&2; exit 1; }
done

# expect NAME COMMAND... -- MESSAGE...: the command must fail and print every message
expect() {
    local name=$1
    shift
    local command=()
    while [[ $1 != -- ]]; do command+=("$1"); shift; done
    shift
    local log=$work/$name.log
    echo "dft tests: running $name"
    DFT_OUT=$work/$name "${command[@]}" >"$log" 2>&1
    local status=$?
    local message missing=""
    for message in "$@"; do
        grep -q -- "$message" "$log" || missing=$message
    done
    if (( status != 0 )) && [[ -z $missing ]]; then
        echo "dft tests: $name detected: $(printf "'%s' " "$@")"
        passed=$((passed + 1))
    else
        echo "dft tests: $name NOT detected (status $status${missing:+, no '$missing'}), see $log"
        failed=$((failed + 1))
    fi
}

# Break two chains of the placed design
echo "dft tests: building bad inputs in $work"
GOOD_DB=$good_db BAD_DB=$work/broken_chains.odb \
    openroad -no_init -no_splash -exit tests/dft/break_chains.tcl >"$work/break_chains.log" 2>&1 ||
    { echo "dft tests: tests/dft/break_chains.tcl could not write $work/broken_chains.odb, see $work/break_chains.log" >&2; exit 1; }

# Drop the reset of the DONE event, so the interrupt goes X once it is enabled
mkdir -p "$work/rtl"
sed '/^ *event_done *<= 1.b0;$/d' rtl/rtt_regs.sv >"$work/rtl/rtt_regs.sv"
if cmp -s rtl/rtt_regs.sv "$work/rtl/rtt_regs.sv"; then
    echo "dft tests: the reset of event_done was not found in rtl/rtt_regs.sv" >&2
    exit 1
fi
sed "s|^rtl/rtt_regs.sv\$|$work/rtl/rtt_regs.sv|" rtl/files.f >"$work/no_event_reset.f"
grep -q "^$work/rtl/rtt_regs.sv\$" "$work/no_event_reset.f" ||
    { echo "dft tests: rtl/files.f does not list rtl/rtt_regs.sv" >&2; exit 1; }

expect scan_report scripts/scan_sim.sh "$good_db" tests/dft/unreadable_chains.txt -- "cannot parse"
expect scan_chains scripts/scan_sim.sh "$work/broken_chains.odb" "$report" -- \
    "chain 2: shift [0-9]* gives x" "chain 5: [0-9]* shifts long, the chain report gives" "SCAN FAIL"
expect four_state_reset scripts/four_state.sh "$work/no_event_reset.f" -- "rtt_irq is x" "FOUR-STATE FAIL"
expect four_state_missing scripts/four_state.sh "$work/no_such_list.f" -- "no_such_list.f is missing"

echo "$passed passed, $failed failed"
(( failed == 0 ))
