#!/usr/bin/env bash
# Bad-input tests of the flow checks
#
# Each case feeds a check a broken database, constraint file or report and
# passes only when the check fails with the expected message.
set -uo pipefail

out=${FLOW_OUT:-build/flow}
work=$out/tests
mkdir -p "$work"
openroad_run=(openroad -no_init -no_splash -exit -threads "${THREADS:-4}")
passed=0
failed=0

for db in floorplan pdn place; do
    if [[ ! -f $out/$db.odb ]]; then
        echo "flow tests: $out/$db.odb is missing, run make place first" >&2
        exit 1
    fi
done

# expect NAME MESSAGE COMMAND...: the command must fail and print MESSAGE
expect() {
    local name=$1 message=$2
    shift 2
    local log=$work/$name.log
    "$@" >"$log" 2>&1
    local status=$?
    if (( status != 0 )) && grep -q -- "$message" "$log"; then
        echo "flow tests: $name detected ($message)"
        passed=$((passed + 1))
    else
        echo "flow tests: $name NOT detected (status $status), see $log"
        failed=$((failed + 1))
    fi
}

# Make a broken database from a good one
breaks() {
    local script=$1 good=$2 bad=$3
    GOOD_DB=$good BAD_DB=$bad "${openroad_run[@]}" "$script" >"$work/$(basename "$script" .tcl).log" 2>&1 ||
        { echo "flow tests: $script could not write $bad" >&2; exit 1; }
}

echo "flow tests: building bad inputs in $work"
breaks tests/flow/bad_floorplan.tcl "$out/place.odb" "$work/bad_floorplan.odb"
breaks tests/flow/break_supply.tcl "$out/pdn.odb" "$work/break_supply.odb"
breaks tests/flow/break_chain.tcl "$out/place.odb" "$work/break_chain.odb"
breaks tests/flow/wire_above.tcl "$out/place.odb" "$work/wire_above.odb"
breaks tests/flow/cut_result_inputs.tcl "$out/place.odb" "$work/cut_result_inputs.odb"

expect macro_overlap "overlaps" env CHECK_DB="$work/bad_floorplan.odb" "${openroad_run[@]}" scripts/check_floorplan.tcl
expect macro_facing "pins do not face the logic\|pins miss the logic" env CHECK_DB="$work/bad_floorplan.odb" "${openroad_run[@]}" scripts/check_floorplan.tcl
expect modem_pin_edge "mdm_valid is at" env CHECK_DB="$work/bad_floorplan.odb" "${openroad_run[@]}" scripts/check_floorplan.tcl
expect wire_above "is routed on TopMetal2" env CHECK_DB="$work/wire_above.odb" "${openroad_run[@]}" scripts/check_floorplan.tcl
expect supply_pin "is not on VDD" env CHECK_DB="$work/break_supply.odb" "${openroad_run[@]}" scripts/check_supply.tcl
expect scan_chain "chain 3 forks or stops" env CHECK_DB="$work/break_chain.odb" "${openroad_run[@]}" scripts/check_scan_chains.tcl
expect unmatched_sdc "does not read cleanly" env CHECK_DB="$out/place.odb" FLOW_SDC=tests/flow/unmatched.sdc "${openroad_run[@]}" scripts/check_sdc.tcl
expect unconstrained "check_setup reports problems" env CHECK_DB="$out/place.odb" FLOW_SDC=tests/flow/unconstrained.sdc "${openroad_run[@]}" scripts/check_sdc.tcl
expect unrepaired_fanout "drive more than 20 loads" env CHECK_DB="$out/floorplan.odb" "${openroad_run[@]}" scripts/check_fanout.tcl
expect stage_spread "stages are more than 1.5 ns faster" python3 scripts/check_stages.py tests/flow/stages_unbalanced.txt
expect stage_report "cannot be read" python3 scripts/check_stages.py tests/flow/stages_unreadable.txt
expect stage_missing "No such file" python3 scripts/check_stages.py "$work/no_such_report.txt"
expect stage_result_missing "has no line for s11" python3 scripts/check_stages.py tests/flow/stages_no_result.txt
expect stage_result_short "faster than the slowest (.* ns): s11" python3 scripts/check_stages.py tests/flow/stages_result_short.txt
expect stage_result_inputs "has no connected A_DIN pin" env CHECK_DB="$work/cut_result_inputs.odb" FLOW_SDC=sdc/func.sdc FLOW_CORNERS=slow \
    STAGE_REPORT="$work/stage_arrivals_cut.txt" "${openroad_run[@]}" scripts/stage_arrivals.tcl
expect skew_wide "spread by more than 0.6 ns" python3 scripts/check_clock_skew.py tests/flow/skew_wide.txt 0.6
expect skew_report "cannot be read" python3 scripts/check_clock_skew.py tests/flow/skew_unreadable.txt 0.6
expect skew_corner "no register line for the fast corner" python3 scripts/check_clock_skew.py tests/flow/skew_no_fast.txt 0.6
expect skew_missing "No such file" python3 scripts/check_clock_skew.py "$work/no_such_skew.txt" 0.6

echo "$passed passed, $failed failed"
(( failed == 0 ))
