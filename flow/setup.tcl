# Kit views, corners and parasitics

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(FLOW_OUT)
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Take the memories from the kit, whose 256x64 Liberty has the right output
# capacitance limit (the platform copy gives 6.4e-14 pF and stops repair)
proc macro_view {master kind corner} {
    set path [expr {$kind eq "lef" ? "$::sram/lef/$master.lef" : "$::sram/lib/${master}_$corner.lib"}]
    if {![file exists $path]} { error "setup: no $kind view of $master at $corner" }
    return $path
}

# Read Liberty at the slow and fast corners, or at the corners named in FLOW_CORNERS
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    if {$corner ni $corners} continue
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $macro_masters {
        read_liberty -corner $corner [macro_view $master lib $macros]
    }
}

# Read the physical views unless a database brings them
proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef ""]
    }
}

# Read the flow's constraints and stop on any warning
proc read_constraints {} {
    set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "sdc/flow.sdc"}]
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp -line {^\[?(WARNING|ERROR).*$} $sdc_log problem]} {
        error "setup: $sdc does not read cleanly: $problem"
    }
    source $::platform/setRC.tcl

    # Raise Metal5 to the capacitance that extraction gives
    # A fit of the extracted SPEF of run 004 against routed length gives
    # 0.156 fF/um on Metal5, against 0.086 in the platform's table, and long
    # SRAM read-data wires on Metal5 then broke the 64 fF pin limit unseen.
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.56E-04

    # Time clock wires as the router lays the long ones
    # The platform's clock wire (2.49 ohm and 0.145 fF per um) is a lower-layer
    # figure. Clock nets over 400 um, which set the branches' latency here, run
    # on Metal4 and Metal5 and extract at 1.19 ohm and 0.137 fF per um (run
    # 006). With the platform figure the builder saw the long lane branches
    # 0.2 to 0.4 ns late, delayed the short ones to match, and the extracted
    # tree spread 0.65 ns with the lanes earliest.
    set_wire_rc -clock -resistance 1.19E-03 -capacitance 1.37E-04
}

# Save the stage database
proc save_stage {name} {
    write_db $::out/$name.odb
    puts "$name: wrote $::out/$name.odb"
}

# Latest slow-corner clock arrival at a register's clock pin
proc launch_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
        if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    if {$latest eq ""} { error "setup: [get_full_name $pin] has no slow clock arrival" }
    return $latest
}

# Delay the short paths into the result SRAM's data inputs
# Each delay cell goes on the load pin of the shortest path that has the most
# setup slack, and only where that slack exceeds floor (ns), so the sum's carry
# paths keep their length. Read a path's pins before any other query, since
# the next timing update frees the path.
proc delay_result_inputs {margin floor} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set left {}
    foreach endpoint [get_pins u_result.u_sram/A_DIN*] {
        for {set step 0} {$step < 12} {incr step} {
            set ends [find_timing_paths -to $endpoint -path_delay min -corner fast]
            if {![llength $ends]} break
            set end [lindex $ends 0]
            set hold [expr {[$end slack] * 1e9}]
            if {$hold >= $margin} break
            set pins [[$end path] pins]

            set best ""
            set best_slack 0.0
            foreach pin $pins {
                if {[get_name $pin] eq "CLK"} break
                if {[get_property $pin direction] ne "input"} continue
                set slack [get_property $pin slack_max]
                if {$slack > $best_slack} {
                    set best $pin
                    set best_slack $slack
                }
            }
            if {$best eq "" || $best_slack < $floor} {
                lappend left [get_full_name $endpoint]
                break
            }
            # Place the cell at the pin, since an SRAM's origin lies far from its pins
            set net [get_full_name [get_nets -of_objects $best]]
            lassign [[sta::sta_to_db_pin $best] getAvgXY] found x y
            insert_buffer -net [string map {[ \\[ ] \\]} $net] -load_pins $best -buffer_cell sg13g2_dlygate4sd3_1 \
                -buffer_name result_hold -net_name result_hold_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    return [list $added $left]
}

# Length of the worst path into the result SRAM's data inputs
# Returns the path's length from its launching clock pin and the length
# that the clock period allows it, both in ns.
proc result_stage_length {} {
    set ends [find_timing_paths -to [get_pins u_result.u_sram/A_DIN*] -path_delay max -corner slow]
    if {![llength $ends]} { error "setup: no path into the result SRAM's A_DIN pins" }
    set end [lindex $ends 0]
    set arrival [$end data_arrival_time]
    set slack [$end slack]
    set clock ""
    foreach pin [[$end path] pins] {
        if {[get_name $pin] eq "CLK"} {
            set clock $pin
            break
        }
    }
    if {$clock eq ""} { error "setup: the worst path into A_DIN has no launching register" }
    set length [expr {($arrival - [launch_arrival $clock]) * 1e9}]
    return [list $length [expr {$length + $slack * 1e9}]]
}

# Repair the paths into the result SRAM's data inputs to the stage limit
# Timing repair leaves weak drivers on the sum's long wires while the period
# allows it, and s11 then ran 1.5 ns past the fastest stage. A maximum delay
# that allows limit (ns) from the launching clock pin is set for this repair
# alone.
proc speed_result_stage {limit} {
    lassign [result_stage_length] length allowed
    if {$length <= $limit} {
        puts [format "speed: longest s11 path %.3f ns, within %.2f ns" $length $limit]
        return
    }
    set period [expr {[get_property [get_clocks clk_core] period]}]
    set bound [expr {$period - ($allowed - $limit)}]
    set endpoints [get_pins u_result.u_sram/A_DIN*]
    set_max_delay $bound -to $endpoints
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
    unset_path_exceptions -to $endpoints
    lassign [result_stage_length] after
    puts [format "speed: longest s11 path %.3f ns before, %.3f ns after repair to %.3f ns" $length $after $bound]
}

# Keep the result write stage s11 within the stage balance
# Hold repair puts its delay cells on the sum's operand nets, which also start
# the carry paths, and s11 then ran 2 ns longer than any other stage. Take off
# every delay cell in the fan-in of A_DIN that lies on a path longer than
# limit (ns from the launching clock pin), judged by its setup slack, and put
# the hold delay on the short branches instead. On a routed design the cells
# are swapped for buffers, because removing one breaks the incremental global
# route (GRT-0703).
proc balance_result_stage {limit margin floor {action remove}} {
    set endpoints [get_pins u_result.u_sram/A_DIN*]
    set removed 0
    set added 0
    for {set round 1} {$round <= 8} {incr round} {
        set ends [find_timing_paths -to $endpoints -path_delay max -corner slow]
        if {![llength $ends]} { error "setup: no path into the result SRAM's A_DIN pins" }
        set end [lindex $ends 0]
        set arrival [$end data_arrival_time]
        set slack [$end slack]
        set pins [[$end path] pins]
        set clock ""
        foreach pin $pins {
            if {[get_name $pin] eq "CLK"} {
                set clock $pin
                break
            }
        }
        if {$clock eq ""} { error "setup: the worst path into A_DIN has no launching register" }
        set longest [expr {($arrival - [launch_arrival $clock]) * 1e9}]
        set threshold [expr {$longest + $slack * 1e9 - $limit}]

        # Find the delay cells whose slowest path is too long
        set cells {}
        foreach cell [get_fanin -to $endpoints -flat -only_cells] {
            if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} continue
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {[get_property $output slack_max] < $threshold} { lappend cells [get_full_name $cell] }
        }
        puts [format "balance: round %d, longest s11 path %.3f ns, %d delay cells on paths over %.2f ns" \
            $round $longest [llength $cells] $limit]

        # Move their delay to the short branches
        if {[llength $cells] && $action eq "remove"} { remove_buffers {*}$cells }
        if {$action eq "swap"} {
            foreach cell $cells { replace_cell [get_cells $cell] sg13g2_buf_1 }
        }
        incr removed [llength $cells]
        lassign [delay_result_inputs $margin $floor] count left
        incr added $count
        if {[llength $left]} { puts "balance: no short branch for the hold delay of [llength $left] inputs, first [lindex $left 0]" }
        if {![llength $cells] && !$count} break
    }
    puts "balance: took $removed delay cells off the s11 carry paths ($action) and added $added on short branches"
}
