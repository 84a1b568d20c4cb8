# Final views of baarn_rtt
source flow/setup.tcl

read_db $out/drt.odb
set ::clock_tree_built 1
read_constraints
global_connect

# Write the database, DEF and netlist before extraction
# extract_parasitics drops the router's patches, so every view is written first.
save_stage final
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v
puts "final: wrote $out/final.def and $out/final.v"

# Extract with the platform's rules and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

set reports $out/reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/final_timing.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Summary figures
set handle [open $reports/final_summary.txt w]
puts $handle [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $handle [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
close $handle
puts [exec cat $reports/final_summary.txt]
report_design_area
