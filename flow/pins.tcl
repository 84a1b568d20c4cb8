# Pin placement
# Sourced by floorplan.tcl and again by place.tcl once cells have places.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return $names
}

# Find the memory row along the north edge and u_result
set north_row {}
set result_south 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {[$inst getOrient] eq "R0"} {
        lappend north_row $span
    } elseif {[string match *u_result* [$inst getName]]} {
        set result_south 1
        set result_west [lindex $span 0]
    }
}
set north_row [lsort -real -index 0 $north_row]
if {[llength $north_row] < 3} { error "pins: only [llength $north_row] memories on the north edge" }

# Modem pins go through the two channels of the western half
set west_channel [list [lindex $north_row 0 1] [lindex $north_row 1 0]]
set middle_channel [list [lindex $north_row 1 1] [lindex $north_row 2 0]]
set_io_pin_constraint -pin_names [ports {mdm_valid mdm_first mdm_tick mdm_ready mdm_i* mdm_q* mdm_offset*}] \
    -region [format "top:%.2f-%.2f" [expr {[lindex $west_channel 0] + 2.0}] [expr {[lindex $west_channel 1] - 2.0}]]
set_io_pin_constraint -pin_names [ports {mdm_seq*}] \
    -region [format "top:%.2f-%.2f" [expr {[lindex $middle_channel 0] + 2.0}] [expr {[lindex $middle_channel 1] - 2.0}]]

# Register port pins at the east end of the south edge, west of u_result when it is there
set register_east [expr {$result_south ? $result_west - 10.0 : $core_right - 10.0}]
set_io_pin_constraint -pin_names [ports {clk_reg rst_reg_n reg_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$register_east - 200.0}] $register_east]

# clk_core at the middle of the south edge
set clock_pin [[$block findBTerm clk_core] getBPins]
if {![llength $clock_pin] || [[lindex $clock_pin 0] getPlacementStatus] eq "NONE"} {
    set middle [expr {round(($die_width / 2.0) / 0.48) * 0.48}]
    place_pin -pin_name clk_core -layer Metal2 -location [list $middle 0.0] -pin_size {0.2 0.8} -force_to_die_boundary
}

# Spread the other south pins west of the register port
set_io_pin_constraint -pin_names [ports {rst_core_n rtt_done rtt_irq scan_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$core_left + 100.0}] [expr {$register_east - 300.0}]]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
