# Timing of an ECO database in one mode
source flow/setup.tcl

set eco_db $::env(ECO_DB)
set spef_dir $::env(ECO_SPEF_DIR)
set name [file rootname [file tail $eco_db]]
set mode [file rootname [file tail [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "sdc/flow.sdc"}]]]
foreach path [list $eco_db $spef_dir/slow.spef $spef_dir/fast.spef] {
    if {![file exists $path]} { error "eco1_timing: missing $path" }
}

read_db $eco_db
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef

# Report the worst paths of every group
set reports $out/reports
file mkdir $reports
set report $reports/${name}_timing_$mode.txt
set handle [open $report w]
puts $handle [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $handle [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $handle [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -corner fast -min]]
close $handle
puts "eco1_timing: $name in $mode"
puts [exec cat $report]
foreach {title check corner} {"setup at slow" max slow "hold at fast" min fast "hold at slow" min slow} {
    set handle [open $report a]
    puts $handle "\n# $title"
    close $handle
    report_checks -path_delay $check -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 3 >> $report
}
