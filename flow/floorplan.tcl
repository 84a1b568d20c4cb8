# Floorplan of baarn_rtt
source flow/setup.tcl

read_physical
read_verilog $out/synth.v
link_design baarn_rtt
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip the buffers that ABC added, since repair rebuffers from placement
remove_buffers

# Swap registers for scan registers before the power grid exists
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
puts "floorplan: $scan_flops scan flops on scan_en"

# Measure cells and macros after scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size a 4:1 die whose core holds everything at 53%
set utilization 0.53
set row_height 3.78
set site_width 0.48
set margin [expr {3 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(10.0 * $margin + sqrt(100.0 * $margin ** 2 - 16.0 * (4.0 * $margin ** 2 - $core_area))) / 8.0}]
set die_height [expr {ceil($die_height / 0.02) * 0.02}]
puts [format "floorplan: 53%% of the synthesized area gives a die %.2f um high" $die_height]

# Keep the outline fixed at RTL freeze (commit 166aea5)
set die_height 736.54
set die_width [expr {4.0 * $die_height}]
set core_rows [expr {int(($die_height - 2.0 * $margin) / $row_height)}]
set core_top [expr {$margin + $core_rows * $row_height}]
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_right [expr {$core_left + floor(($die_width - 2.0 * $core_left) / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $margin $core_right $core_top] -site CoreSite
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width [expr {$core_top - $core_bottom}] \
    [expr {$core_width * ($core_top - $core_bottom)}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_top - $core_bottom))}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find each memory by its master and instance name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: $pattern matches [llength $found] macros" }
    return [lindex $found 0]
}
set row_order {*u_capture_bank0* *u_capture_bank1* *u_replica_bank0* *u_replica_bank1* *u_result*}
set row [lmap pattern $row_order { find_macro $pattern }]

# Modem pins need 40 um channels in the western half, the others 15 um
set channels {40.0 40.0 15.0 15.0}
set row_width [tcl::mathop::+ {*}$channels]
foreach inst $row {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set result [lindex $row end]
set result_width [expr {[[$result getMaster] getWidth] / double($dbu)}]
set result_height [expr {[[$result getMaster] getHeight] / double($dbu)}]
if {$core_width >= $row_width} {
    set result_south 0
    puts [format "floorplan: the core is %.2f um wide and the row needs %.2f um, so all five memories are on the north edge" $core_width $row_width]
} else {
    set result_south 1
    set row [lrange $row 0 end-1]
    puts [format "floorplan: the core is %.2f um wide and the row needs %.2f um, so u_result is at the south-east corner, mirrored" $core_width $row_width]
}

# Place the row flush with the north edge, pins facing south
set x $core_left
set macro_boxes {}
foreach inst $row channel [lrange [concat $channels 0.0] 0 [llength $row]-1] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$inst eq $result} { set x [expr {$core_right - $width}] }
    set y [expr {floor(($core_top - $height) / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lappend macro_boxes [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set x [expr {ceil(($x + $width + $channel - $core_left) / $site_width) * $site_width + $core_left}]
}

# Otherwise put u_result in the south-east corner, pins facing north
if {$result_south} {
    set x [expr {$core_right - $result_width}]
    place_macro -macro_name [$result getName] -location [list $x $core_bottom] -orientation MX -exact
    lappend macro_boxes [list [$result getName] $x $core_bottom $core_right [expr {$core_bottom + $result_height}]]
}
foreach box $macro_boxes {
    set orient [[$block findInst [lindex $box 0]] getOrient]
    puts [format "floorplan: %s at (%.2f %.2f) to (%.2f %.2f), %s" {*}$box $orient]
}

# Cut rows under the memories and in the channels between them
# No TopMetal1 strap is sure to cross a 15 or 40 um channel, so rows there
# would have unfed rails. The channels carry only the modem pins' wires.
cut_rows -halo_width_x 21.0 -halo_width_y 6.0 -row_min_width 20.0

source flow/pins.tcl

save_stage floorplan
