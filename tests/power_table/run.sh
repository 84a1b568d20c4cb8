#!/usr/bin/env bash
# Bad-input tests of the power table
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${POWER_TABLE_TESTS_OUT:-build/tests/power_table}
rm -rf "$work"
mkdir -p "$work"
here=tests/power_table
failed=0

# Run one case and compare its exit status and message with the expected ones
check() {
    local name=$1 expect=$2 message=$3 netlist=$4 table=$5
    python3 scripts/power_table.py "$netlist" "$table" >"$work/$name.log" 2>&1
    local status=$?
    if [[ $expect == pass && $status -eq 0 ]] && grep -q -- "$message" "$work/$name.log"; then
        echo "power table tests: $name passed as it should"
    elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$work/$name.log"; then
        echo "power table tests: $name failed as it should: $(grep -m1 -- "$message" "$work/$name.log")"
    else
        echo "power table tests: $name expected to $expect with '$message', exit $status:"
        tail -n 5 "$work/$name.log"
        failed=1
    fi
}

# Make the bad inputs
sed '/^clkbuf_leaf_0/d' $here/small.tsv >"$work/missing.tsv"
sed '1s/total_w/total/' $here/small.tsv >"$work/header.tsv"
sed 's/^gate\tsg13g2_slgcp_1\t1e-7/gate\tsg13g2_slgcp_1\tlow/' $here/small.tsv >"$work/unread.tsv"
printf 'stray\tsg13g2_buf_1\t0\t0\t0\t0\n' | cat $here/small.tsv - >"$work/extra.tsv"
sed 's/\.CLK(clk_reg)/.CLK(inner)/' $here/small.v >"$work/data_clock.v"
sed 's/^endmodule/ sg13g2_antennanp ANTENNA_1 (.A(gated_leaf));\n sg13g2_nand2_1 stray_logic (.A(gated_leaf), .B(d), .Y(q_n));\nendmodule/' \
    $here/small.v >"$work/clock_logic.v"
printf 'ANTENNA_1\tsg13g2_antennanp\t0\t0\t0\t0\nstray_logic\tsg13g2_nand2_1\t0\t0\t0\t0\n' | cat $here/small.tsv - >"$work/clock_logic.tsv"
sed 's/^endmodule/ sg13g2_antennanp ANTENNA_1 (.A(gated_leaf));\nendmodule/' $here/small.v >"$work/clock_diode.v"
printf 'ANTENNA_1\tsg13g2_antennanp\t0\t0\t0\t0\n' | cat $here/small.tsv - >"$work/clock_diode.tsv"

check good pass "registers behind clock gates | 1 |" $here/small.v $here/small.tsv
check missing_file fail "is missing" $here/small.v "$work/absent.tsv"
check missing_power fail "have no power" $here/small.v "$work/missing.tsv"
check header fail "does not start with the instance power header" $here/small.v "$work/header.tsv"
check unread fail "cannot read" $here/small.v "$work/unread.tsv"
check extra fail "not in the netlist" $here/small.v "$work/extra.tsv"
check data_clock fail "not reached from a clock port" "$work/data_clock.v" $here/small.tsv
check clock_diode pass "registers behind clock gates | 1 |" "$work/clock_diode.v" "$work/clock_diode.tsv"
check clock_logic fail "reaches stray_logic" "$work/clock_logic.v" "$work/clock_logic.tsv"

if (( failed )); then
    echo "power table tests: FAIL"
    exit 1
fi
echo "power table tests: PASS"
