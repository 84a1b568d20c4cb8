#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

check=four_state
cd "$(dirname "$0")/.."
source scripts/dft_common.sh

(( $# == 1 )) || fail "usage: scripts/four_state.sh FILES.f|NETLIST.v|DATABASE.odb"
design=$1
work=${DFT_OUT:-build/dft/four_state}
bench=tests/dft/four_state_tb.sv
mkdir -p "$work"

need_tools iverilog vvp timeout
need_kit
need_files "$bench" "$design"

# Take the RTL with the clock gate model, or a netlist with the kit cell models
case $design in
    *.f)
        sources=()
        while read -r file; do
            [[ -z $file || $file == \#* ]] && continue
            need_files "$file"
            sources+=("$file")
        done <"$design"
        (( ${#sources[@]} )) || fail "$design lists no files"
        need_files tb/sim_cells/sg13g2_slgcp_1.sv
        sources+=(tb/sim_cells/sg13g2_slgcp_1.sv -Irtl)
        echo "$check: RTL from $design, ${#sources[@]} files"
        ;;
    *)
        netlist_of "$design" "$work"
        cell_models "$work"
        sources=("$netlist" "$cells" "$cell_dir/sg13g2_udp.v")
        echo "$check: netlist $netlist with the kit cell models"
        ;;
esac
run_logged "compile" 300 "$work/compile.log" \
    iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" "$bench" "${sources[@]}" "${sram_models[@]}"

# Simulate and judge, counting the design's own assertion errors too
log=$work/four_state.log
echo "$check: simulating, log in $log"
run_logged "simulation" 300 "$log" vvp -n "$work/four_state.vvp"
grep -E '^(four_state|ERROR)' "$log" | head -n 20
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$log" | tail -n 1)
if [[ $verdict != "FOUR-STATE PASS" ]] || grep -q -e '^ERROR' -e 'FOUR-STATE FAIL' "$log"; then
    fail "${verdict:-no verdict} for $design, see $log"
fi
echo "$check: PASS, no X or Z on the control outputs of $design after reset"
