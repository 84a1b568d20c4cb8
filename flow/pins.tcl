# Pin placement
# Sourced by floorplan.tcl and again by place.tcl. Every signal pin takes
# release 1.1's place, layer and size from flow/pins_1.1.txt, so that the
# block drops into a top built with release 1.1.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the table
set handle [open flow/pins_1.1.txt]
set pins {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 6} { error "pins: cannot read '$line'" }
    lassign $line name layer x y width height
    dict set pins $name [list $layer $x $y $width $height]
}
close $handle

# Place each pin and check its shape
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pins $name]} { error "pins: $name is not in flow/pins_1.1.txt" }
    lassign [dict get $pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {abs([lindex $placed 0] - $x) > 0.001 || abs([lindex $placed 1] - $y) > 0.001 || [[$box getTechLayer] getName] ne $layer} {
        error "pins: $name went to $placed on [[$box getTechLayer] getName], not ($x $y) on $layer"
    }
    dict unset pins $name
}
if {[dict size $pins]} { error "pins: [dict size $pins] pins of the table are not ports, first [lindex [dict keys $pins] 0]" }
puts "pins: every signal pin at its release 1.1 place"
