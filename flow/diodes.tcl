# Antenna diodes

# Add a diode on a net for the pin named by serves, placed at x y (dbu)
# The name of the pin that it serves is kept as a property of the diode.
proc new_diode {prefix net serves x y} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_$index]
    odb::dbStringProperty_create $diode serves $serves
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

# List the pins that have their diode on their net, as pin and net names
proc served_pins {} {
    set served {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set property [odb::dbStringProperty_find $inst serves]
        set net [[$inst findITerm A] getNet]
        if {$property eq "NULL" || $net eq "NULL"} continue
        dict set served [$property getValue] [$net getName]
    }
    return $served
}

# Put an antenna diode beside each untied macro input and each gate that a macro drives
# The macros' own wires add up to 41% of the ratio limit to the gates on
# their nets, and check_antennas sees neither those wires nor the gates
# inside, so repair_antennas leaves such nets over the limit in the GDS. A
# diode joined by a short wire on a low layer protects every layer above
# it. An input driven by its own tie cell needs none, since the tie's
# diffusion does the same. Each diode keeps the pin that it serves as a
# property, so a later call adds one only where repair has put that pin on
# a new net. Returns each new diode with the point that it serves.
proc protect_macro_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set outside [expr {7 * $dbu}]

    set served [served_pins]
    set placed {}
    set inputs 0
    set loads 0
    set tied 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

            # List the pins that need a diode, with a place for it
            set targets {}
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    incr tied
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set place_y [expr {[$box yMin] - $outside}]
                } else {
                    set place_y [expr {[$box yMax] + $outside}]
                }
                lappend targets [list $iterm $x $y $place_y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [[$load getInst] getMaster]
                    if {[$cell isBlock] || $cell eq $master} continue
                    lassign [$load getAvgXY] found x y
                    lappend targets [list $load $x $y $y]
                }
            }

            # Add a diode for each pin without one
            foreach target $targets {
                lassign $target pin x y place_y
                set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
                if {[dict exists $served $name] && [dict get $served $name] eq [$net getName]} continue
                set diode [new_diode macro_diode $net $name $x $place_y]
                lappend placed [list $diode $x $y]
                if {[$iterm isInputSignal]} { incr inputs } else { incr loads }
            }
        }
    }
    puts "protect: $inputs diodes at macro inputs and $loads at gates that macros drive, $tied inputs tied"
    return $placed
}

# Report how far legalization took the new diodes from their pins
proc diode_reach {placed} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set farthest 0.0
    foreach item $placed {
        lassign $item diode x y
        set box [$diode getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    puts [format "protect: %d new diodes, the farthest %.1f um from its pin" [llength $placed] $farthest]
}
