# Shapes of the placed design for its picture
read_db $::env(FLOW_OUT)/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(FLOW_OUT)/place_shapes.txt w]
proc box {kind rect} {
    puts $::handle "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

# Outline, memories, cells and pins
box die [$block getDieArea]
box core [$block getCoreArea]
foreach inst [$block getInsts] {
    box [expr {[[$inst getMaster] isBlock] ? "memory" : "cell"}] [$inst getBBox]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach rect [$bpin getBoxes] { box pin $rect }
    }
}

# Supply straps on Metal5 and TopMetal1
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach rect [$swire getWires] {
            if {[$rect isVia]} continue
            set layer [[$rect getTechLayer] getName]
            if {$layer in {Metal5 TopMetal1}} { box $layer $rect }
        }
    }
}
close $handle
