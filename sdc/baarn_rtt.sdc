# Baarn-RTT constraints

if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
    error "baarn_rtt.sdc: set sdc_mode to func, shift or flow before sourcing it"
}
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set reg_period 40.0
} else {
    set core_period 8.51
    set reg_period 25.0
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Test controls
if {$sdc_mode eq "func"} {
    # Scan shift and the reset bypass stay off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # The reset synchronizers are in use whenever scan_mode is low.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift holds every chain in shift for the whole pattern load.
    set_case_analysis 1 [get_ports scan_en]
    # Scan mode bypasses the reset synchronizers for the tester.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
# A hand-off timing model leaves the input drivers out, because the model
# would count the driver into every arc and the top brings its own.
if {![info exists ::sdc_model_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 20 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Modem interface
set modem_inputs [get_ports {mdm_valid mdm_first mdm_tick mdm_seq_long mdm_i[*] mdm_q[*] mdm_seq[*] mdm_offset[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $modem_inputs
set_input_delay {*}$core_outside -min 0.0 $modem_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports mdm_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports mdm_ready]

# Done and interrupt
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {rtt_done rtt_irq}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rtt_done rtt_irq}]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
if {$sdc_mode eq "shift"} {
    set register_in_share 0.40
    set register_out_share 0.45
} else {
    set register_in_share 0.50
    set register_out_share 0.50
}
set_input_delay {*}$reg_outside -max [expr {$register_in_share * $reg_period}] $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max [expr {$register_out_share * $reg_period}] $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Scan ports
# Chain 7 ends on the clk_reg registers behind the lockup latch, the others on clk_core.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_core_n asserts asynchronously and is released through two-flop reset synchronizers in both domains.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Reset release is synchronized inside, so the port has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n asserts asynchronously and is released through a two-flop reset synchronizer in clk_reg.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# Reset release is synchronized inside, so the port has no hold relation to clk_reg.
set_false_path -hold -from [get_ports rst_reg_n]

# Test controls in the flow
if {$sdc_mode eq "flow"} {
    # scan_en and scan_mode change only between shift and capture of the 40 ns tester clock, so repair gives their setup paths four clk_core cycles.
    set_multicycle_path -setup 4 -from [get_ports {scan_en scan_mode}]
    # Keep the hold check of those paths on the launching edge.
    set_multicycle_path -hold 3 -from [get_ports {scan_en scan_mode}]
}

# Crossings
# Requests reach clk_core through two-flop synchronizers and fields held under them, so one clk_core period bounds every path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The handshake keeps the held fields stable for two clk_core edges, so hold across the crossing is not a timing check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data reach clk_reg through a two-flop synchronizer and a held register, so one clk_reg period bounds them.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The read data is held until the acknowledge is seen, so hold across the crossing is not a timing check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
