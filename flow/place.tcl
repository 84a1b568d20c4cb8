# Placement of baarn_rtt
source flow/setup.tcl

read_db $out/pdn.odb
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Place once without pins, then move the pins within their edges
global_placement -skip_io -density 0.62
source flow/pins.tcl

# Stitch the scan chains from this placement
source flow/scan_chains.tcl

# Give every constant input its own tie cell beside it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Place for timing at the slow corner
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max

# Repair slew, capacitance and fanout to the kit's limit of 8
repair_design -max_wire_length 500
report_worst_slack -max

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place
