#!/usr/bin/env bash
# Bad-input tests of the hand-off view check
#
# Each case copies the good views, breaks one of them and passes only when
# scripts/check_views.tcl fails with the expected message.
set -uo pipefail

out=${FLOW_OUT:-build/flow}
good=$out/handoff
work=$out/tests/handoff
openroad_run=(openroad -no_init -no_splash -exit -threads "${THREADS:-4}")
passed=0
failed=0

for view in baarn_rtt.lef baarn_rtt_pins.txt baarn_rtt_slow.lib baarn_rtt_fast.lib baarn_rtt.v baarn_rtt_func.sdc; do
    if [[ ! -f $good/$view ]]; then
        echo "handoff tests: $good/$view is missing, run make handoff first" >&2
        exit 1
    fi
done

# views NAME: a folder of links to the good views, to break one of them in
views() {
    local dir=$work/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    for view in "$good"/*; do
        ln -s "$(realpath "$view")" "$dir/$(basename "$view")"
    done
    echo "$dir"
}

# broken NAME VIEW: replace the link to VIEW with a copy to edit
broken() {
    local file=$work/$1/$2
    rm -f "$file"
    cp "$good/$2" "$file"
    echo "$file"
}

# expect NAME MODE MESSAGE: the check must fail on the views of NAME and print MESSAGE
expect() {
    local name=$1 mode=$2 message=$3
    local log=$work/$name.log
    HANDOFF_DIR=$work/$name VIEW_WORK=$work/$name.top VIEW_MODE=$mode "${openroad_run[@]}" scripts/check_views.tcl >"$log" 2>&1
    local status=$?
    if (( status != 0 )) && grep -q -- "$message" "$log"; then
        echo "handoff tests: $name detected ($message)"
        passed=$((passed + 1))
    else
        echo "handoff tests: $name NOT detected (status $status), see $log"
        failed=$((failed + 1))
    fi
}

echo "handoff tests: building bad views in $work"

# Drop a pin from the abstract
views lef_pin >/dev/null
file=$(broken lef_pin baarn_rtt.lef)
sed -i '/^  PIN mdm_ready$/,/^  END mdm_ready$/d' "$file"
expect lef_pin "" "RTL port mdm_ready has no LEF pin"

# Move a pin to the other edge in the pin order
views pin_order >/dev/null
file=$(broken pin_order baarn_rtt_pins.txt)
sed -i 's/^south  rtt_irq /north  rtt_irq /' "$file"
expect pin_order "" "pin order has rtt_irq as north"

# Rename a port in the slow model
views model_port >/dev/null
file=$(broken model_port baarn_rtt_slow.lib)
sed -i 's/pin("rtt_irq")/pin("rtt_interrupt")/' "$file"
expect model_port "" "baarn_rtt_slow has no port rtt_irq"

# Give the fast model the slow delays
views model_corner >/dev/null
file=$(broken model_corner baarn_rtt_fast.lib)
sed 's/^library (baarn_rtt_slow)/library (baarn_rtt_fast)/' "$good/baarn_rtt_slow.lib" >"$file"
expect model_corner "" "fast model's clk_core insertion is not below"

# Name a port that the netlist does not have
views sdc_object >/dev/null
file=$(broken sdc_object baarn_rtt_func.sdc)
echo 'set_false_path -from [get_ports mdm_strobe]' >>"$file"
expect sdc_object func "func SDC: \[WARNING"

echo "$passed passed, $failed failed"
(( failed == 0 ))
