#!/usr/bin/env bash
# Bad-input tests of the antenna check
#
# Small layouts go through the strict deck and scripts/check_antenna.py, and
# broken reports through the check alone. Each case passes only when the
# check gives the expected verdict and message.
set -uo pipefail

deck=${ANTENNA_DECK:?set ANTENNA_DECK to the strict antenna deck}
kit_decks=${ANTENNA_KIT_DECKS:?set ANTENNA_KIT_DECKS to the folder of the kit rule decks}
work=$(realpath -m "${ANTENNA_TESTS:-build/antenna/tests}")
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
passed=0
failed=0

# expect NAME STATUS MESSAGE REPORT: the check must end with STATUS and print MESSAGE
expect() {
    local name=$1 status=$2 message=$3 report=$4
    local log=$work/$name.check.log
    python3 scripts/check_antenna.py "$report" >"$log" 2>&1
    local result=$?
    if (( (status == 0) == (result == 0) )) && grep -q -- "$message" "$log"; then
        echo "antenna tests: $name gives '$message' as expected"
        passed=$((passed + 1))
    else
        echo "antenna tests: $name is wrong (status $result), see $log"
        failed=$((failed + 1))
    fi
}

# Build the layouts and run the deck on each
echo "antenna tests: layouts and reports in $work"
"$python" tests/antenna/make_cases.py "$work" || { echo "antenna tests: the layouts could not be written" >&2; exit 1; }
for case in small_plate large_plate diode_on_metal1 diode_on_metal2; do
    rm -f "$work/$case.lyrdb"
    klayout -b -r "$deck" -rd input="$work/$case.gds" -rd topcell=TOP -rd report="$work/$case.lyrdb" \
        -rd threads=1 >"$work/$case.deck.log" 2>&1 ||
        { echo "antenna tests: the deck stopped on $case, see $work/$case.deck.log" >&2; exit 1; }
    [[ -f $work/$case.lyrdb ]] || { echo "antenna tests: the deck wrote no report for $case" >&2; exit 1; }
done

# Break reports of the clean layout
sed 's/<name>Ant.b_Metal4<\/name>/<name>Ant.unknown<\/name>/' "$work/small_plate.lyrdb" >"$work/rule_missing.lyrdb"
sed 's/^ <items>$/ <items><item><category>Ant.a<\/category><values><value>text: odd<\/value><\/values><\/item>/' \
    "$work/small_plate.lyrdb" >"$work/odd_value.lyrdb"
grep -q "Ant.unknown" "$work/rule_missing.lyrdb" && grep -q "odd" "$work/odd_value.lyrdb" ||
    { echo "antenna tests: could not break $work/small_plate.lyrdb" >&2; exit 1; }

# Check the verdicts
expect small_plate 0 "PASS" "$work/small_plate.lyrdb"
expect diode_on_metal1 0 "PASS" "$work/diode_on_metal1.lyrdb"
expect large_plate 1 "ratio 308, first Ant.b_Metal1" "$work/large_plate.lyrdb"
expect diode_on_metal2 1 "ratio 308, first Ant.b_Metal1" "$work/diode_on_metal2.lyrdb"
expect missing_report 1 "cannot read" "$work/no_such.lyrdb"
expect rule_missing 1 "so the deck did not finish" "$work/rule_missing.lyrdb"
expect odd_value 1 "unparsed value 'text: odd'" "$work/odd_value.lyrdb"

# Give the deck writer a kit deck that has changed
mkdir -p "$work/changed_kit"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$kit_decks/antenna.drc" >"$work/changed_kit/antenna.drc"
grep -q "area(d) > 0.2 ? 1 : 0" "$work/changed_kit/antenna.drc" ||
    { echo "antenna tests: could not change $kit_decks/antenna.drc" >&2; exit 1; }
if python3 scripts/antenna_deck.py "$work/changed_kit" "$work/changed_kit/strict.drc" >"$work/changed_kit.log" 2>&1; then
    echo "antenna tests: changed_kit is wrong (the deck writer passed), see $work/changed_kit.log"
    failed=$((failed + 1))
elif grep -q "matched 0 times" "$work/changed_kit.log"; then
    echo "antenna tests: changed_kit gives 'matched 0 times' as expected"
    passed=$((passed + 1))
else
    echo "antenna tests: changed_kit is wrong (another failure), see $work/changed_kit.log"
    failed=$((failed + 1))
fi

echo "antenna tests: $passed passed, $failed failed"
(( failed == 0 ))
