# Worst slow-corner path into each pipeline stage
# Usage: CHECK_DB=build/flow/place.odb STAGE_REPORT=FILE openroad -exit scripts/stage_arrivals.tcl

foreach name {CHECK_DB STAGE_REPORT PLATFORM_DIR SRAM_DIR FLOW_OUT} {
    if {![info exists ::env($name)]} { error "stage_arrivals: $name is not set" }
}
source flow/setup.tcl
read_db $::env(CHECK_DB)

# Time a routed layout on its extraction with the built tree
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { error "stage_arrivals: $::env(SPEF) does not exist" }
    set ::clock_tree_built 1
    read_constraints
    read_spef -corner slow $::env(SPEF)
    set parasitics "extraction $::env(SPEF)"
} else {
    read_constraints
    estimate_parasitics -placement
    set parasitics "placement"
}
puts "stage_arrivals: $::env(CHECK_DB), parasitics from $parasitics"

# Group the data pins of s<N>_ registers by stage
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(?:^|\.)s(\d+)_[^.]*$} [$inst getName] -> stage]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    lappend stage_pins($stage) [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
}
if {![array size stage_pins]} { error "stage_arrivals: no s<N>_ registers in $::env(CHECK_DB)" }
if {[info exists stage_pins(11)]} { error "stage_arrivals: s11_ registers found, but s11 is the result SRAM's inputs" }

# Take the result SRAM's inputs as stage s11
# The s10 registers drive u_result with no register between, so its data,
# address and enables end the pipeline's last stage.
set result_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_result.* [$inst getName]]} { lappend result_macros $inst }
}
if {[llength $result_macros] != 1} {
    error "stage_arrivals: [llength $result_macros] u_result macros in $::env(CHECK_DB), 1 expected"
}
set result_macro [lindex $result_macros 0]
set result_name [$result_macro getName]
set connected {}
foreach iterm [$result_macro getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connected [[$iterm getMTerm] getName] }
}
foreach pin [get_pins -of_objects [get_cells $result_name]] {
    if {![regexp {^(A_DIN|A_ADDR|A_WEN|A_MEN)(\[\d+\])?$} [get_name $pin] -> port]} continue
    if {[get_name $pin] ni $connected} continue
    lappend stage_pins(11) $pin
    incr result_ports($port)
}
foreach port {A_DIN A_ADDR A_WEN A_MEN} {
    if {![info exists result_ports($port)]} { error "stage_arrivals: $result_name has no connected $port pin" }
}
puts "stage_arrivals: s11 is [llength $stage_pins(11)] input pins of $result_name ([array get result_ports])"

# Latest slow-corner arrival of the built tree at a clock pin
proc clock_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
        if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
    }
    $paths finish
    if {$latest eq ""} { error "stage_arrivals: [get_full_name $pin] has no slow clock arrival" }
    return $latest
}

# Write the worst path into each stage
set handle [open $::env(STAGE_REPORT) w]
puts $handle "# Written by scripts/stage_arrivals.tcl from $::env(CHECK_DB), parasitics from $parasitics"
puts $handle "# stage endpoints path_ns slack_ns endpoint"
foreach stage [lsort -integer [array names stage_pins]] {
    set ends [find_timing_paths -to $stage_pins($stage) -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "stage_arrivals: no timed path reaches stage $stage" }
    set worst [lindex $ends 0]

    # Measure from the launching register's clock pin
    # With a built tree the path starts at the clock port. Its register is
    # the last cell that it enters at a CLK pin and leaves at once. Before
    # the tree the clocks are ideal and the path starts at that pin.
    set pins [lreverse [[$worst path] pins]]
    set start ""
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        if {[get_name $pin] eq "CLK" && [$pin instance] eq [[lindex $pins $index+1] instance]} { set start $pin }
    }
    if {$start eq ""} { error "stage_arrivals: no launching register on the path to stage $stage" }
    set launch [expr {[info exists ::clock_tree_built] ? [clock_arrival $start] : 0.0}]
    set line [format "s%d %d %.3f %.3f %s" $stage [llength $stage_pins($stage)] \
        [expr {([$worst data_arrival_time] - $launch) * 1e9}] [expr {[$worst slack] * 1e9}] [get_full_name [[$worst vertex] pin]]]
    puts $handle $line
    puts "stage_arrivals: $line, from [get_full_name $start]"
}
close $handle
