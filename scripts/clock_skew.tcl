# Clock arrival spread of clk_core
# Usage: CHECK_DB=build/flow/cts.odb SKEW_REPORT=FILE openroad -exit scripts/clock_skew.tcl
# SPEF, when set, names an extraction to read at both corners in place of the
# estimate from placement or global routes.

foreach name {CHECK_DB SKEW_REPORT PLATFORM_DIR SRAM_DIR FLOW_OUT} {
    if {![info exists ::env($name)]} { error "clock_skew: $name is not set" }
}
if {![file exists $::env(CHECK_DB)]} { error "clock_skew: $::env(CHECK_DB) does not exist" }
source flow/setup.tcl
read_db $::env(CHECK_DB)
set clock_name clk_core
set corners {slow fast}

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { error "clock_skew: $::env(SPEF) does not exist" }
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set parasitics "extraction $::env(SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
set clock [get_clocks $clock_name]
if {![get_property $clock is_propagated]} { error "clock_skew: $clock_name is not propagated" }
sta::worst_slack_cmd max

# Midpoint of the early and late rising arrival at a pin, by corner
proc rising_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
            if {$clock ne $::clock_name} continue
            dict lappend times $corner [$path arrival]
        }
        $paths finish
    }
    set found {}
    dict for {corner values} $times {
        dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $found
}

# Collect the register clock pins and the memory clock pins
set register_pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet [$inst getName]/A_CLK]
    if {[llength $pin]} { lappend memory_pins $pin }
}
if {![llength $register_pins]} { error "clock_skew: no register is clocked by $clock_name" }
puts "clock_skew: [llength $register_pins] registers and [llength $memory_pins] memories on $clock_name, parasitics from $parasitics"

# Spread at each corner over registers and memories together
set handle [open $::env(SKEW_REPORT) w]
puts $handle "# Written by scripts/clock_skew.tcl from $::env(CHECK_DB), parasitics from $parasitics"
puts $handle "# corner kind pins earliest_ns latest_ns mean_ns spread_ns earliest_pin latest_pin"
foreach corner $corners {
    foreach kind {register memory} {
        set pins [expr {$kind eq "register" ? $register_pins : $memory_pins}]
        set times {}
        foreach pin $pins {
            set arrivals [rising_arrivals $pin]
            if {![dict exists $arrivals $corner]} { error "clock_skew: [get_full_name $pin] has no $clock_name arrival at $corner" }
            lappend times [list [expr {[dict get $arrivals $corner] * 1e9}] [get_full_name $pin]]
        }
        if {![llength $times]} continue
        set times [lsort -real -index 0 $times]
        set sum 0.0
        foreach item $times { set sum [expr {$sum + [lindex $item 0]}] }
        lassign [lindex $times 0] earliest earliest_pin
        lassign [lindex $times end] latest latest_pin
        set line [format "%s %s %d %.3f %.3f %.3f %.3f %s %s" $corner $kind [llength $times] $earliest $latest \
            [expr {$sum / [llength $times]}] [expr {$latest - $earliest}] $earliest_pin $latest_pin]
        puts $handle $line
        puts "clock_skew: $line"
    }
}
close $handle
puts "clock_skew: wrote $::env(SKEW_REPORT)"
