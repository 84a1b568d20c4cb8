# Timing ECO on the routed baarn_rtt
source flow/setup.tcl
source flow/diodes.tcl

read_db $out/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]
set reports $out/reports

# Read sign-off's parasitics, or the flow's own extraction
# The flow's SPEF comes from final.tcl, because extracting in this session
# would drop the router's patches from the database written below.
set spef_dir [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
set slow_spef [lindex [glob -nocomplain $spef_dir/slow*.spef] 0]
set fast_spef [lindex [glob -nocomplain $spef_dir/fast*.spef] 0]
if {$spef_dir ne "" && $slow_spef ne "" && $fast_spef ne ""} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    puts "eco: parasitics from $slow_spef and $fast_spef"
} elseif {[file exists $out/final.spef]} {
    read_spef -corner slow $out/final.spef
    read_spef -corner fast $out/final.spef
    puts "eco: parasitics from $out/final.spef"
} else {
    error "eco: no parasitics, run make final first"
}

# Measure what fails
set setup_before [sta::worst_slack -corner slow -max]
set hold_before [sta::worst_slack -corner fast -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before, setup %.3f ns at slow, hold %.3f ns at fast, %d slew and capacitance misses" \
    $setup_before $hold_before $electrical_before]

# Record every cell, its master, its place and its nets
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Find the clk_core leaves that start too early
# The tree is balanced in the clock-tree stage on estimates that differ from
# extraction by about 0.1 ns from leaf to leaf, and this trims what is left on
# extracted arrivals. A leaf whose
# first register starts more than 0.45 ns before the latest clock pin gets
# enough buffers in series, at about 0.11 ns each at the slow corner, to come
# within that, unless that would make its last register the latest. The
# buffers are as strong as the tree's own, because a weaker one left twelve
# clock pins over the 150 ps slew limit at the typical corner. They stand at
# the registers' centre, because a leaf driver can lie over 1,000 um of wire
# from its registers, and a buffer beside it would drive that whole wire.
set lift_window 0.45e-9
set lift_step 0.11e-9
sta::worst_slack_cmd max
set register_cells {}
foreach inst [all_registers -clock clk_core -edge_triggered] {
    dict set register_cells [[sta::sta_to_db_inst $inst] getName] 1
}
set leaves {}
set leaf_nets {}
set latest 0.0
set earliest 1.0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set arrival [$path arrival]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set net [get_nets -of_objects $pin]
    dict lappend leaves [get_full_name $net] $arrival
    dict set leaf_nets [get_full_name $net] [sta::sta_to_db_net $net]
}
set lifts {}
dict for {name arrivals} $leaves {
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {$first >= $latest - $lift_window} continue
    set count [expr {int(ceil(($latest - $lift_window - $first) / $lift_step))}]
    while {$count > 0 && $last + $count * $lift_step > $latest} { incr count -1 }
    if {!$count} continue

    # Lift only a leaf that drives registers and the tree's dummy loads
    set net [dict get $leaf_nets $name]
    set driver ""
    set others 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[dict exists $register_cells [[$iterm getInst] getName]]} {
            lappend sinks [[$iterm getInst] getLocation]
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { incr others }
        }
    }
    if {$others || $driver eq "" || ![llength $sinks]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    dict set lifts [$net getName] [list $count $x $y]
}
set skew_before [expr {($latest - $earliest) * 1e9}]
puts [format "eco: clk_core arrivals spread %.3f ns at slow, %d leaves to lift" $skew_before [dict size $lifts]]

# Find the clock leaves with slow edges
# The tree builder can put registers spread over 900 um on one leaf, whose
# far pins then pass the 150 ps clock slew limit at the typical corner. A
# leaf over 0.18 ns at the slow corner on this extraction, which reads about
# 10% under sign-off's, gets its driving buffer sized up to the tree's
# sg13g2_buf_16 unless it is lifted.
set slow_leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= 0.18} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $lifts [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_(1|2|4|8)$} [[$inst getMaster] getName]]} continue
    dict set slow_leaves [$inst getName] [$net getName]
}
puts "eco: [dict size $slow_leaves] clock leaves over 0.18 ns of slew to size up"

# Find the SRAM outputs over their load
# Placement puts each output's gates against its pin, so this is a guard. An
# output whose extracted load passes 50 fF, which sign-off's 12% more
# capacitance at the slow corner brings near the 64 fF limit, gets a buffer
# beside its pin.
set sram_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set ::eco_net [get_full_name [get_nets -of_objects $pin]]
        uplevel #0 {sta::with_output_to_variable ::eco_report {report_net -digits 4 $::eco_net}}
        if {![regexp {Total capacitance: ([0-9.]+)} $::eco_report -> load]} {
            error "eco: no load for $::eco_net"
        }
        if {$load <= 0.050} continue
        lassign [$iterm getAvgXY] found x y
        dict set sram_outputs [[$iterm getNet] getName] [list $x [expr {$y - 3 * [$block getDbUnitsPerMicron]}]]
    }
}
puts "eco: [dict size $sram_outputs] SRAM outputs over 50 fF"

# Find the SRAM inputs with slow edges
# An SRAM input over 0.5 ns at the slow corner, against the macro's limit of
# 0.595 ns, gets a buffer beside its pin. The design limit is lowered only
# to list them, and raised again at once.
set_max_transition 0.5 [current_design]
sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
set_max_transition 10.0 [current_design]
set sram_inputs {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict set sram_inputs $inst_name/$pin_name [list [[$iterm getNet] getName] $x [expr {$y - 3 * [$block getDbUnitsPerMicron]}]]
}
puts "eco: [dict size $sram_inputs] SRAM inputs over 0.5 ns"

# Find the signal ports that meet logic directly
# Sign-off wants a buffer or pad at every port that switches. Placement
# buffers every port, so this is a guard against a repair that removed one.
# A port whose net reaches anything but a buffer, delay or antenna cell gets
# a buffer just inside the core edge.
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set bare_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    dict set bare_ports [$bterm getName] [list [$net getName] $x $y]
}
puts "eco: [dict size $bare_ports] ports without a buffer"

set edits [expr {[dict size $lifts] + [dict size $slow_leaves] + [dict size $sram_outputs] + [dict size $sram_inputs] + [dict size $bare_ports]}]
set setup_margin 0.15e-9
if {$setup_before >= $setup_margin && $hold_before >= 0.0 && !$electrical_before && !$edits} {
    puts "eco: nothing fails, the routed database is kept as it is"
} else {
    # Repair on the routed design
    remove_fillers
    set before [cell_states]
    global_route -start_incremental

    # Lift the early leaves
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    dict for {name lift} $lifts {
        lassign $lift count x y
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -net $name -buffer_cell sg13g2_buf_16 -buffer_name clock_eco -net_name clock_eco_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    puts "eco: $added buffers lift [dict size $lifts] clk_core leaves"

    # Size up the drivers of the slow leaves
    dict for {name net} $slow_leaves {
        replace_cell [get_cells $name] sg13g2_buf_16
    }

    # Buffer the SRAM outputs beside their pins
    dict for {name location} $sram_outputs {
        lassign $location x y
        insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name sram_output -net_name sram_output_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # Buffer the slow SRAM inputs beside their pins
    dict for {pin place} $sram_inputs {
        lassign $place name x y
        insert_buffer -net $name -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_4 -buffer_name sram_input \
            -net_name sram_input_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # Buffer the bare ports
    dict for {port place} $bare_ports {
        lassign $place name x y
        insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_buffer_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "eco: buffered [dict size $sram_outputs] SRAM outputs, [dict size $sram_inputs] SRAM inputs and [dict size $bare_ports] ports"

    repair_design

    # Delay the short paths into the result SRAM ahead of hold repair
    # This leaves repair no reason to put a delay cell on a carry path of
    # stage s11. Any that it still puts there is swapped for a buffer after
    # repair, since removing it would break the incremental global route.
    lassign [delay_result_inputs 0.15 3.5] count left
    puts "eco: $count delay cells on short paths into the result SRAM, [llength $left] inputs without a short branch"

    # Hold gets 0.1 ns, because the reroute below moves the touched nets and
    # 0.03 ns left six scan-data endpoints 0.06 ns short at sign-off. Setup
    # gets 0.15 ns, because sign-off times the slow corner with 12% more
    # capacitance than this extraction, and a margin of 0.02 ns left four
    # SRAM read paths 0.057 ns short there.
    repair_timing -setup_margin [expr {$setup_margin * 1e9}] -hold_margin 0.1 -max_utilization 70
    speed_result_stage 6.6
    balance_result_stage 6.6 0.15 3.5 swap

    # Protect the macro pins whose nets the edits split
    set diodes [protect_macro_nets]

    # Legalize only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    diode_reach $diodes

    # Reroute the nets of every cell that changed
    set after [cell_states]
    set touched {}
    foreach {states others} [list $after $before $before $after] {
        dict for {name state} $states {
            if {[dict exists $others $name] && [dict get $others $name] eq $state} continue
            foreach net_name [lindex $state 3] {
                set net [$block findNet $net_name]
                if {$net ne "NULL"} { dict set touched $net_name $net }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] touched nets to reroute"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -output_drc $reports/eco_violations.rpt -verbose 1

    # Repair antennas on the rerouted nets
    # A reroute can break the ratio on long nets that passed before.
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $reports/eco_antennas.txt]} break
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        detailed_route -output_drc $reports/eco_violations.rpt -verbose 1
        puts "eco: antenna round $round rerouted"
    }

    # Fill again and join the new cells to the supplies
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
}

# Rename nets that share a name with a cell, which no netlist can hold
# This follows repair, because the timer crashed on the renamed database.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "eco: renamed $renamed nets that shared a name with a cell"

save_stage eco
write_def $out/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/eco.v
puts "eco: wrote $out/eco.def and $out/eco.v"
