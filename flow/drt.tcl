# Detailed route of baarn_rtt
source flow/setup.tcl

read_db $out/grt.odb
set ::clock_tree_built 1
read_constraints
if {![grt::have_routes]} { error "drt: $out/grt.odb has no global routes" }
set reports $out/reports

# Route on the global routes
detailed_route -output_drc $reports/drt_violations.rpt \
    -drc_report_iter_step 10 -verbose 1

# Repair antennas that the wires still break, once
# check_antennas counts the violating nets. repair_antennas returns true
# even with nothing to repair, so its result cannot decide the reroute.
if {[check_antennas -report_file $reports/drt_antennas.txt]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/drt_violations.rpt -verbose 1
    check_antennas -report_file $reports/drt_antennas.txt
} else {
    puts "drt: no antenna violations after the first route"
}

# Fill the rows with plain filler cells
# Decap cells break the kit's M1.b spacing rule, so they are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Count what the router left
set violations 0
set handle [open $reports/drt_violations.rpt]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $handle
puts "drt: $violations violations in $reports/drt_violations.rpt"
estimate_parasitics -global_routing
puts [format "drt: setup %.3f ns and %.3f ns total at slow, hold %.3f ns at fast, from global routes" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
report_design_area
save_stage drt
