#!/usr/bin/env bash
# Run one flow stage with a log, a time limit and its run time
#
# Usage: run_stage.sh TIMEOUT STAGE COMMAND...
set -uo pipefail

limit=$1
stage=$2
shift 2
logs=${FLOW_OUT:?FLOW_OUT is not set}/logs
mkdir -p "$logs" "$FLOW_OUT/reports"
log=$logs/$stage.log

command -v "$1" >/dev/null || { echo "$stage: $1 is not installed" >&2; exit 1; }

echo "$stage: started, log in $log"
start=$(date +%s)
timeout "$limit" "$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Record the run time for the stage table
times=$FLOW_OUT/reports/stage_times.txt
touch "$times"
grep -v "^$stage " "$times" >"$times.new" || true
echo "$stage $seconds" >>"$times.new"
mv "$times.new" "$times"

if (( status == 124 )); then
    echo "$stage: timed out after $limit" >&2
    exit 1
elif (( status != 0 )); then
    tail -n 30 "$log" >&2
    echo "$stage: failed with status $status after ${seconds}s" >&2
    exit 1
fi
if grep -q -E '^\[ERROR' "$log"; then
    grep -E '^\[ERROR' "$log" | head -n 10 >&2
    echo "$stage: the log has errors" >&2
    exit 1
fi
echo "$stage: done in ${seconds}s"
