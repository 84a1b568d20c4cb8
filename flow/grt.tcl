# Global route of baarn_rtt
source flow/setup.tcl
source flow/diodes.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Keep signals off Metal1 and TopMetal2
# The platform gives Metal1 a placeholder capacitance, so wires there would
# be timed as free, and Metal1 already carries the rails and cell pins.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Leave room for the detailed router on the crowded lower layers
# These halve detailed routing against a flat 0.2 at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Put diodes beside the macros' inputs and the gates that they drive
set diodes [protect_macro_nets]
detailed_placement
global_connect
diode_reach $diodes

# Route and stop on any overflow
set reports $out/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair what the routed estimate still misses
# Setup reads worse here than after the tree and improves once extracted, so
# only misses beyond 0.3 ns are repaired. Hold gets 0.1 ns because the reroute
# below and extraction take some of it back. The SRAM read-data pins are held
# to 40 fF, because their long wires extracted up to 1.5 times the estimate
# and sign-off adds 12% at the slow corner to the 64 fF limit's load.
global_route -start_incremental
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set_max_capacitance 0.04 $sram_outputs
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup_margin -0.3 -hold_margin 0.1 -repair_tns 50 -max_utilization 70
balance_result_stage 6.6 0.2 3.5
speed_result_stage 6.3
balance_result_stage 6.6 0.2 3.5

# Protect the macro pins whose nets repair split
set diodes [protect_macro_nets]
detailed_placement
diode_reach $diodes
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair antennas with a margin on the ratio
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt
global_connect

estimate_parasitics -global_routing
puts [format "grt: setup %.3f ns and %.3f ns total at slow, hold %.3f ns at fast" [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
report_design_area
save_stage grt
