# Floorplan check
# Usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_floorplan.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "check_floorplan: set CHECK_DB to an existing database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text; puts "check_floorplan: FAIL $text" }
proc um {value} { return [expr {double($value) / $::dbu}] }
puts "check_floorplan: checking $::env(CHECK_DB)"

# Die aspect 4:1 within 1%
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "check_floorplan: die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - 4.0) > 0.04} { fail [format "die aspect %.3f is not 4:1 within 1%%" $aspect] }

# Utilization, 53% at the floorplan and bounded once placed
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Leave out fill, which a routed database has in every gap
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} { incr placed }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$placed} {
    puts [format "check_floorplan: placed utilization %.1f%%" $utilization]
    if {$utilization > 70.0} { fail [format "placed utilization %.1f%% is over 70%%" $utilization] }
} else {
    puts [format "check_floorplan: floorplan utilization %.1f%%" $utilization]
    if {abs($utilization - 53.0) > 1.0} { fail [format "floorplan utilization %.1f%% is not 53%% within 1 point" $utilization] }
}

# Pins on their edges
set top_layer [[$tech findLayer TopMetal1] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { fail "$name has a pin on [[$box getTechLayer] getName]" }
        }
    }
    if {![llength $boxes]} { fail "$name has no pin"; continue }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex $boxes 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $die_height - 1.0} {
        set edge north
    } elseif {$y < 1.0} {
        set edge south
    } else {
        set edge side
    }
    if {[string match mdm_* $name]} {
        if {$edge ne "north" || $x > $die_width / 2.0} { fail [format "%s is at (%.2f %.2f), not on the western half of the north edge" $name $x $y] }
    } elseif {$edge ne "south"} {
        fail [format "%s is at (%.2f %.2f), not on the south edge" $name $x $y]
    } elseif {$name eq "clk_core" && abs($x - $die_width / 2.0) > 0.01 * $die_width} {
        fail [format "clk_core is at x %.2f, not near the middle %.2f" $x [expr {$die_width / 2.0}]]
    } elseif {[regexp {^(reg_|clk_reg|rst_reg_n)} $name] && $x < $die_width / 2.0} {
        fail [format "%s is at x %.2f, not in the eastern half" $name $x]
    }
}

# Memories inside the core, apart, on the grid and facing the logic
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the manufacturing grid" }
    switch [$inst getOrient] {
        R0 { if {[$core yMax] - [$box yMax] > $dbu} { fail "$name is R0 but not flush with the north core edge, so its pins miss the logic" } }
        MX { if {[$box yMin] - [$core yMin] > $dbu} { fail "$name is MX but not flush with the south core edge, so its pins miss the logic" } }
        default { fail "$name is [$inst getOrient], so its pins do not face the logic" }
    }
}
if {[llength $macros] != 5} { fail "found [llength $macros] memories, expected 5" }
foreach first $macros {
    foreach second $macros {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        lassign $first a ax0 ay0 ax1 ay1
        lassign $second b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { fail "$a overlaps $b" }
    }
}

# Memory order along the north edge
set north [lsort -real -index 1 [lmap macro $macros { if {[lindex $macro 5] ne "R0"} continue; set macro }]]
set expected {u_capture_bank0 u_capture_bank1 u_replica_bank0 u_replica_bank1 u_result}
set order [lmap macro $north { lindex [split [lindex $macro 0] .] 0 }]
if {$order ne [lrange $expected 0 [expr {[llength $order] - 1}]]} { fail "north row order is $order" }
foreach macro $macros {
    puts [format "check_floorplan: %s at (%.2f %.2f) to (%.2f %.2f), %s" {*}$macro]
}

# Keep-outs: the pin-side halo and the channels between memories stay free of cells
set halo_x 2.0
set halo_y 6.0
set keepouts {}
foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    lappend keepouts [list "halo of $name" [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
for {set k 1} {$k < [llength $north]} {incr k} {
    set west [lindex $north [expr {$k - 1}]]
    set east [lindex $north $k]
    if {[lindex $east 1] - [lindex $west 3] > 60.0} continue
    lappend keepouts [list "channel east of [lindex $west 0]" [lindex $west 3] [expr {max([lindex $west 2], [lindex $east 2])}] \
        [lindex $east 1] [um [$core yMax]]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout label x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in the $label" }
        }
    }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie in keep-outs" }

# Nothing above TopMetal1
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} { fail "[$net getName] has a supply wire on [$layer getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni {0 1 2 3}} continue
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $top_layer} { fail "[$net getName] is routed on [$layer getName]"; break }
        }
    }
}

if {[llength $failures]} {
    error "check_floorplan: [llength $failures] problems in $::env(CHECK_DB)"
}
puts "check_floorplan: PASS"
