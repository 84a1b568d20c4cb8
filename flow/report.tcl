# Placed timing of baarn_rtt
source flow/setup.tcl

read_db $out/place.odb
read_constraints
estimate_parasitics -placement
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "flow"}]
set reports $out/reports/$mode
file mkdir $reports

# Stop on unconstrained endpoints, unclocked registers and loops
source scripts/check_constrained.tcl

# Setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 3 > $reports/place_timing.txt
foreach clock {clk_core clk_reg} {
    report_checks -path_delay max -corner slow -from [get_clocks $clock] -to [get_clocks $clock] \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 > $reports/place_timing_$clock.txt
}
report_checks -path_delay max -corner slow -through [get_ports *] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/place_timing_ports.txt

# Hold at the fast corner
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    > $reports/place_hold.txt

# Summary figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $reports/place_summary.txt w]
puts $handle [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $handle [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $handle "placed_cells $cells"
puts $handle [format "cell_area_um2 %.0f" $cell_area]
close $handle
puts [exec cat $reports/place_summary.txt]
