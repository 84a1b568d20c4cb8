# Read-data load and slack of each SRAM
# Usage: CHECK_DB=build/flow/place.odb SRAM_REPORT=FILE openroad -exit scripts/sram_paths.tcl
# SPEF, when set, names an extraction to read in place of the placement estimate.

foreach name {CHECK_DB SRAM_REPORT PLATFORM_DIR SRAM_DIR FLOW_OUT} {
    if {![info exists ::env($name)]} { error "sram_paths: $name is not set" }
}
if {![file exists $::env(CHECK_DB)]} { error "sram_paths: $::env(CHECK_DB) does not exist" }
source flow/setup.tcl
read_db $::env(CHECK_DB)

# Time the routed layout on its extraction, the placed one on estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { error "sram_paths: $::env(SPEF) does not exist" }
    set ::clock_tree_built 1
    read_constraints
    read_spef -corner slow $::env(SPEF)
    set parasitics "extraction $::env(SPEF)"
} else {
    read_constraints
    estimate_parasitics -placement
    set parasitics "placement"
}
sta::worst_slack_cmd max

# Report the largest output load and the worst read path of each macro
set handle [open $::env(SRAM_REPORT) w]
puts $handle "# Written by scripts/sram_paths.tcl from $::env(CHECK_DB), parasitics from $parasitics, slow corner"
puts $handle "# macro outputs worst_load_ff worst_output read_slack_ns read_endpoint"
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set worst_load 0.0
    set worst_output ""
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] < 2} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend outputs $pin
        set ::sram_net [get_full_name [get_nets -of_objects $pin]]
        uplevel #0 {sta::with_output_to_variable ::sram_net_report {report_net -digits 4 $::sram_net}}
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $::sram_net_report -> low high]} {
            error "sram_paths: no load for $::sram_net"
        }
        set load [expr {$high eq "" ? $low : $high}]
        if {$load > $worst_load} {
            set worst_load $load
            set worst_output [get_full_name $pin]
        }
    }
    if {![llength $outputs]} { error "sram_paths: [$inst getName] drives nothing" }
    set ends [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "sram_paths: no timed path leaves [$inst getName]" }
    set worst [lindex $ends 0]
    set line [format "%s %d %.1f %s %.3f %s" [$inst getName] [llength $outputs] [expr {$worst_load * 1e3}] $worst_output \
        [expr {[$worst slack] * 1e9}] [get_full_name [[$worst vertex] pin]]]
    puts $handle $line
    puts "sram_paths: $line"
    incr macros
}
close $handle
if {$macros != 5} { error "sram_paths: $macros macros found, 5 expected" }
