# Constraint coverage check
# Sourced after the design and its constraints are loaded.

# Collect the timer's own warnings
tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}

# Accept an endpoint that check_setup lists only when a set_max_delay from an
# unclocked input bounds it, since OpenSTA lists those as unconstrained too
set problems {}
set bounded 0
set section ""
foreach line [split $setup_text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        set section $line
        if {![string match "*unconstrained endpoint*" $line]} { lappend problems $line }
        continue
    }
    set name [string trim $line]
    if {![string match "*unconstrained endpoint*" $section]} { lappend problems $line; continue }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    set ends [expr {[llength $pins] ? [find_timing_paths -to $pins -path_delay max -group_path_count 1] : {}}]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay] && ![[lindex $ends 0] is_unconstrained]} {
        incr bounded
        puts "check_constrained: $name is bounded only by a set_max_delay"
    } else {
        lappend problems "unconstrained endpoint $name"
    }
}
if {[llength $problems]} {
    puts [join $problems "\n"]
    error "check_constrained: check_setup reports problems"
}
puts "check_constrained: check_setup is clean ($bounded endpoints bounded by set_max_delay alone)"
