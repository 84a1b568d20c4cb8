#!/usr/bin/env bash
# Quick synthesis and timing of one datapath module
#
# Usage: synth_module.sh OUT_DIR TOP [PARAM=VALUE | in:PORT=NS | out:PORT=NS ...] -- FILE...
# Maps TOP to the slow-corner library, then reports its cell count and
# the worst path at 8.51 ns. Inputs arrive 0.5 ns after the clock and
# outputs are due 0.5 ns before it unless given otherwise.
set -euo pipefail

out=$1
top=$2
shift 2
params=()
delays=()
while [[ $# -gt 0 && $1 != -- ]]; do
    case $1 in
        in:*=*)  delays+=("set_input_delay ${1#*=} -clock clk [get_ports {${1%%=*}}]") ;;
        out:*=*) delays+=("set_output_delay ${1#*=} -clock clk [get_ports {${1%%=*}}]") ;;
        *=*)     params+=("-G" "$1") ;;
        *)       echo "synth_module: bad option $1" >&2; exit 1 ;;
    esac
    shift
done
delays=("${delays[@]/\{in:/\{}")
delays=("${delays[@]/\{out:/\{}")
[[ ${1:-} == -- ]] || { echo "synth_module: missing -- before the file list" >&2; exit 1; }
shift
files=("$@")

for tool in yosys sta; do
    command -v $tool >/dev/null || { echo "synth_module: $tool not found" >&2; exit 1; }
done
lib=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[[ -f $lib ]] || { echo "synth_module: missing $lib" >&2; exit 1; }
for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "synth_module: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
export TMPDIR=/tmp
script=flow/abc.script
adders=${FLOW_HOME:?FLOW_HOME not set}/platforms/common/lcu_kogge_stone.v
for file in $script $adders; do
    [[ -f $file ]] || { echo "synth_module: missing $file" >&2; exit 1; }
done
printf 'set_driving_cell sg13g2_buf_4\nset_load 0.006\n' >"$out/abc.constr"

# Map to the library for delay
echo "synth_module: synthesizing $top"
timeout 1800 yosys -q -l "$out/$top.yosys.log" -p "
read_liberty -lib $lib
read_slang -I rtl --ignore-assertions ${params[*]} --top $top ${files[*]}
hierarchy -top $top
synth -flatten -booth -extra-map $adders -top $top
dfflibmap -liberty $lib
abc -D 8510 -liberty $lib -constr $out/abc.constr -script $script
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out/$top.stat.txt stat -liberty $lib
write_verilog -noattr $out/$top.v
"

# Report the worst path with the sign-off margins
cat >"$out/$top.sta.tcl" <<TCL
read_liberty $lib
read_verilog $out/$top.v
link_design $top
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0.5 -clock clk [all_outputs]
$(printf '%s\n' "${delays[@]}")
report_checks -path_delay max -group_path_count 1 -format full -fields {net} -digits 3
report_wns -digits 3
proc register_of {pin} {
    if {[get_property \$pin is_port]} { return [get_full_name \$pin] }
    set cell [get_cells -of_objects \$pin]
    set q [get_pins -of_objects \$cell -filter "direction == output"]
    if {[llength \$q] == 0} { return [get_full_name \$pin] }
    return [get_full_name [get_nets -of_objects [lindex \$q 0]]]
}
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
puts "worst_path [register_of [get_property \$path startpoint]] -> [register_of [get_property \$path endpoint]] slack [format %.3f [get_property \$path slack]]"
TCL
timeout 600 sta -no_init -exit "$out/$top.sta.tcl" >"$out/$top.sta.txt"
cells=$(awk '/cells$/ {print $1; exit}' "$out/$top.stat.txt")
flops=$(awk '/sg13g2_s?dfrbp/ {n += $1} END {print n + 0}' "$out/$top.stat.txt")
wns=$(awk '/^wns/ {print $NF}' "$out/$top.sta.txt")
[[ -n $cells && -n $wns ]] || { echo "synth_module: no cell count or slack for $top" >&2; exit 1; }
path=$(awk '/^worst_path/ {$1 = ""; print}' "$out/$top.sta.txt")
[[ -n $path ]] || { echo "synth_module: no worst path for $top" >&2; exit 1; }
echo "synth_module: $top cells $cells flops $flops wns $wns worst$path"
