# Timing ECO on the routed baarn_rtt, low-power release
source flow/setup.tcl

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
    # Scale the wire capacitance 12% up for the slow corner and down for the
    # fast one, as sign-off does, so that the mean arrivals that the root
    # trim below aims at are sign-off's. At nominal the slow mean of release
    # 1.1 read 0.07 ns early.
    set handle [open $out/final.spef]
    set spef [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" scaled]} {
            error "eco: no capacitance unit line in $out/final.spef"
        }
        set handle [open $out/eco_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $out/eco_$corner.spef
    }
    unset spef scaled
    puts "eco: parasitics from $out/final.spef, scaled for each corner"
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
# extracted arrivals. A leaf whose first register starts more than 0.45 ns
# before the latest clock pin gets enough buffers in series, at about 0.15 ns
# each at the slow corner, to come within that, unless that would make its
# last register the latest. The buffers are as strong as the tree's leaves.
set lift_window 0.45e-9
set lift_step 0.15e-9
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
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[dict exists $register_cells [[$iterm getInst] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { incr others }
        }
    }
    if {$others || $driver eq ""} continue
    dict set lifts [$net getName] [list $count $driver]
}
set skew_before [expr {($latest - $earliest) * 1e9}]
puts [format "eco: clk_core arrivals spread %.3f ns at slow, %d leaves to lift" $skew_before [dict size $lifts]]

# Find how far each clock's insertion is from release 1.1's
# The root delay of the clock-tree stage was set on estimated parasitics.
# Here it is trimmed on extracted arrivals against release 1.1's eight
# figures of each clock: the mean arrival with the weak and the strong port
# driver at slow and fast, and the models' earliest and latest clock tree
# path at slow and fast, which a top balances its tree against. The models
# time the clock from an ideal edge at the port, so their figures are taken
# here as the earliest and latest register arrival with the strong driver,
# less that driver's own arrival at the root buffer's input (this timer
# keeps a port's driving cell, so an ideal edge cannot be timed here). On
# run 015's layout that estimate read 0.007 ns (slow) and 0.017 ns (fast)
# below the clk_core models, since the root buffer also switches faster on
# an ideal edge. A tree tighter
# than release 1.1's narrows the shift that holds both its earliest and its
# latest figure: on run 015's layout it was 0.017 to 0.064 ns at fast with
# at most 0.089 ns at slow, which no whole buffer behind the root gives. So
# the changes tried are buffers added behind the root buffer and a root
# delay cell taken out, estimated from the cells' mean delays, and the root
# buffer, the buffers of the first split or one of them sized, each timed.
# The change with the smallest worst figure is kept when the worst figure
# before it is more than 0.05 ns off. Sizing one buffer of the first split
# delays only its half of the tree and widens the spread; on run 015's
# layout that is what held the earliest figure at slow and the latest at
# fast together.
source flow/clock_branches.tcl
set root_targets {
    clk_core {weak {slow 3.23e-9 fast 1.40e-9} strong {slow 2.93e-9 fast 1.31e-9}
        min {slow 2.73416e-9 fast 1.20146e-9} max {slow 3.12384e-9 fast 1.41352e-9}}
    clk_reg {weak {slow 0.93e-9 fast 0.40e-9} strong {slow 0.76e-9 fast 0.33e-9}
        min {slow 0.72188e-9 fast 0.31529e-9} max {slow 0.78833e-9 fast 0.35021e-9}}
}

# The cell that the clock port drives, antenna cells aside
proc root_cell {clock_name} {
    foreach iterm [[[[ord::get_db_block] findBTerm $clock_name] getNet] getITerms] {
        if {![$iterm isInputSignal] || [string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
        return [$iterm getInst]
    }
    error "eco: the port $clock_name drives no cell"
}

# The buffers of the first split: from the root cell along its chain of
# single loads to the first net with more than one load
proc first_split {clock_name} {
    set net [[[root_cell $clock_name] getFirstOutput] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
            lappend loads [$iterm getInst]
        }
        if {[llength $loads] != 1} break
        set output [[lindex $loads 0] getFirstOutput]
        if {$output eq "NULL" || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} { return {} }
        set net [$output getNet]
    }
    set split {}
    foreach inst $loads {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend split [$inst getName] }
    }
    return $split
}

# The eight figures of a clock, in seconds
proc insertion_figures {clock_name} {
    set figures [driven_means $clock_name]
    set root [root_cell $clock_name]
    set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports $clock_name]
    set arrivals [clock_arrivals $clock_name]
    set edge [corner_arrivals [get_pins [string map {[ \[ ] \]} [$root getName]]/A] $clock_name]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports $clock_name]
    foreach corner {slow fast} {
        set values {}
        dict for {pin found} $arrivals { lappend values [dict get $found $corner] }
        dict set figures min $corner [expr {[tcl::mathfunc::min {*}$values] - [dict get $edge $corner]}]
        dict set figures max $corner [expr {[tcl::mathfunc::max {*}$values] - [dict get $edge $corner]}]
    }
    return $figures
}

# The worst distance of the figures, shifted, from the clock's targets
proc insertion_error {clock_name figures slow fast} {
    set error 0.0
    foreach kind {weak strong min max} {
        foreach corner {slow fast} {
            set shift [expr {$corner eq "slow" ? $slow : $fast}]
            set error [expr {max($error, abs([dict get $figures $kind $corner] + $shift - [dict get $::root_targets $clock_name $kind $corner]))}]
        }
    }
    return $error
}

proc insertion_line {figures} {
    set line ""
    foreach kind {weak strong min max} {
        append line [format " %s %.3f/%.3f" $kind [expr {[dict get $figures $kind slow] * 1e9}] [expr {[dict get $figures $kind fast] * 1e9}]]
    }
    return [string trim $line]
}

set delays [cell_delays clock_ clk_core]
set root_trims {}
foreach clock_name {clk_core clk_reg} {
    set figures [insertion_figures $clock_name]
    puts "eco: $clock_name insertion, slow/fast ns: [insertion_line $figures]"
    set before [insertion_error $clock_name $figures 0.0 0.0]

    # Estimated changes: root buffers added or a root delay cell taken out
    set changes {}
    foreach count {1 2 3} {
        lappend changes [list add $count [insertion_error $clock_name $figures \
            [expr {$count * [dict get $delays sg13g2_buf_4 slow]}] [expr {$count * [dict get $delays sg13g2_buf_4 fast]}]]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_root* [$inst getName]]} continue
        if {![dict exists [corner_arrivals [get_pins [$inst getName]/X] $clock_name] slow]} continue
        set master [[$inst getMaster] getName]
        lappend changes [list remove $inst [insertion_error $clock_name $figures \
            [expr {-[dict get $delays $master slow]}] [expr {-[dict get $delays $master fast]}]]]
    }

    # Timed changes: the root buffer or the first split sized
    set sizings {}
    set root [[root_cell $clock_name] getName]
    foreach master {sg13g2_buf_8 sg13g2_buf_4} { lappend sizings [list $root $master] }
    set split [first_split $clock_name]
    if {[llength $split]} {
        foreach master {sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_2} {
            set sizing {}
            foreach name $split { lappend sizing $name $master }
            lappend sizings $sizing
        }
        if {[llength $split] <= 4} {
            foreach name $split {
                foreach master {sg13g2_buf_4 sg13g2_buf_2} { lappend sizings [list $name $master] }
            }
        }
    }
    foreach sizing $sizings {
        set kept {}
        set same 1
        foreach {name master} $sizing {
            set cell [get_cells [string map {[ \[ ] \]} $name]]
            set old [[[$block findInst $name] getMaster] getName]
            if {$old ne $master} { set same 0 }
            lappend kept $name $old
        }
        if {$same} continue
        foreach {name master} $sizing { replace_cell [get_cells [string map {[ \[ ] \]} $name]] $master }
        set sized [insertion_figures $clock_name]
        foreach {name master} $kept { replace_cell [get_cells [string map {[ \[ ] \]} $name]] $master }
        set error [insertion_error $clock_name $sized 0.0 0.0]
        puts [format "eco: %s sizing %s: worst %.3f ns, %s" $clock_name $sizing [expr {$error * 1e9}] [insertion_line $sized]]
        lappend changes [list size $sizing $error]
    }

    set best [list add 0 $before]
    foreach change $changes {
        if {[lindex $change 2] < [lindex $best 2]} { set best $change }
    }
    lassign $best kind what error
    puts [format "eco: %s worst of eight %.3f ns off release 1.1, %.3f ns after the best change (%s)" $clock_name \
        [expr {$before * 1e9}] [expr {$error * 1e9}] $kind]
    if {$before > 0.05e-9 && !($kind eq "add" && $what == 0)} { dict set root_trims $clock_name [list $kind $what] }
}

# Find the clock drivers with slow edges at their clock pins
# Sign-off holds clock pins to 150 ps at the typical corner, which is about
# 0.24 ns at the slow corner here. A branch's delay cells stand at its root,
# so the buffer that drives the branch's loads can face a long wire, and
# three pins of run 014 read 178 ps at the typical corner. The driver of each
# clock pin over 0.24 ns at the slow corner is sized up: a sg13g2_buf_1, 2 or
# 4 or a delay cell to sg13g2_buf_8, and a sg13g2_buf_8, which the tree stage
# uses for its splits, to sg13g2_buf_16. Any other driver stops the stage
# with its cell named.
set_max_transition 0.24 [current_design]
sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
set_max_transition 10.0 [current_design]
set slow_clock_drivers {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/CLK\s+[0-9.]+\s+[0-9.]+\s+-} $line -> inst_name]} continue
    set pin [get_pins -quiet [string map {[ \[ ] \]} $inst_name]/CLK]
    if {![llength $pin]} { error "eco: cannot find the slow clock pin $inst_name/CLK" }
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq ""} { error "eco: the slow clock pin $inst_name/CLK has no driver" }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf_[124]|dlygate)} $master]} {
        set target sg13g2_buf_8
    } elseif {$master eq "sg13g2_buf_8"} {
        set target sg13g2_buf_16
    } else {
        error "eco: the slow clock pin $inst_name/CLK has a driver that cannot be sized up: [$driver getName] ($master)"
    }
    if {[dict exists $slow_clock_drivers [$driver getName]]} continue
    dict set slow_clock_drivers [$driver getName] $target
    puts "eco: $inst_name/CLK at slow: driver [$driver getName] $master to $target"
}
puts "eco: [dict size $slow_clock_drivers] clock drivers with clock pins over 0.24 ns at slow"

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

set edits [expr {[dict size $lifts] + [dict size $root_trims] + [dict size $slow_clock_drivers] + [dict size $sram_outputs] + [dict size $sram_inputs] + [dict size $bare_ports]}]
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
        lassign $lift count driver
        lassign [$driver getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name clock_eco -net_name clock_eco_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    puts "eco: $added buffers lift [dict size $lifts] clk_core leaves"

    # Trim the root delays
    # A cell comes out by joining its loads to its input.
    dict for {clock_name trim} $root_trims {
        lassign $trim kind what
        if {$kind eq "size"} {
            foreach {name master} $what { replace_cell [get_cells [string map {[ \[ ] \]} $name]] $master }
            puts "eco: $clock_name tree sized: $what"
            continue
        }
        if {$kind eq "add"} {
            set root [root_cell $clock_name]
            delay_net [[$root getFirstOutput] getNet] [lrepeat $what sg13g2_buf_4] 1 clock_root_eco
            puts "eco: $clock_name root delayed by $what buffers"
            continue
        }
        set driven [[$what getFirstOutput] getNet]
        set source [[$what findITerm A] getNet]
        foreach iterm [$driven getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $source
        }
        puts "eco: $clock_name root cell [$what getName] taken out"
        odb::dbInst_destroy $what
        odb::dbNet_destroy $driven
    }

    # Size up the slow clock drivers
    dict for {name target} $slow_clock_drivers {
        replace_cell [get_cells [string map {[ \[ ] \]} $name]] $target
    }
    puts "eco: [dict size $slow_clock_drivers] clock drivers sized up"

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
    # Hold gets 0.1 ns, because the reroute below moves the touched nets and
    # 0.03 ns left six scan-data endpoints 0.06 ns short at sign-off. Setup
    # gets 0.15 ns, because sign-off times the slow corner with 12% more
    # capacitance than this extraction, and a margin of 0.02 ns left four
    # SRAM read paths 0.057 ns short there.
    repair_timing -setup_margin [expr {$setup_margin * 1e9}] -hold_margin 0.1 -max_utilization 70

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
    set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
    puts "eco: $antenna_nets nets over an antenna ratio after the rounds"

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
