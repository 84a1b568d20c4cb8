# Worst slow-corner arrival at each pipeline stage
# Usage: CHECK_DB=build/flow/place.odb STAGE_REPORT=FILE openroad -exit scripts/stage_arrivals.tcl

foreach name {CHECK_DB STAGE_REPORT PLATFORM_DIR SRAM_DIR FLOW_OUT} {
    if {![info exists ::env($name)]} { error "stage_arrivals: $name is not set" }
}
source flow/setup.tcl
read_db $::env(CHECK_DB)
read_constraints
estimate_parasitics -placement

# Group the data pins of s<N>_ registers by stage
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(?:^|\.)s(\d+)_[^.]*$} [$inst getName] -> stage]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    lappend stage_pins($stage) [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
}
if {![array size stage_pins]} { error "stage_arrivals: no s<N>_ registers in $::env(CHECK_DB)" }

# Write the worst path into each stage
set handle [open $::env(STAGE_REPORT) w]
puts $handle "# stage registers arrival_ns slack_ns endpoint"
foreach stage [lsort -integer [array names stage_pins]] {
    set ends [find_timing_paths -to $stage_pins($stage) -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "stage_arrivals: no timed path reaches stage $stage" }
    set worst [lindex $ends 0]
    set line [format "s%d %d %.3f %.3f %s" $stage [llength $stage_pins($stage)] \
        [expr {[$worst data_arrival_time] * 1e9}] [expr {[$worst slack] * 1e9}] [get_full_name [[$worst vertex] pin]]]
    puts $handle $line
    puts "stage_arrivals: $line"
}
close $handle
