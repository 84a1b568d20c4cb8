# Shift-mode timing models of baarn_rtt
source flow/setup.tcl

set handoff $out/handoff
read_db $out/eco.odb

# Time one corner alone in shift mode, on that corner's parasitics
set corner $::env(FLOW_CORNERS)
if {[file rootname [file tail $::env(FLOW_SDC)]] ne "shift"} {
    error "handoff_shift: FLOW_SDC is $::env(FLOW_SDC), not the shift mode's"
}
set ::clock_tree_built 1
set ::sdc_model_view 1
read_constraints
read_spef -corner $corner $handoff/baarn_rtt_$corner.spef
write_timing_model -library_name baarn_rtt_shift_$corner $handoff/baarn_rtt_shift_$corner.lib
puts "handoff_shift: wrote $handoff/baarn_rtt_shift_$corner.lib"
