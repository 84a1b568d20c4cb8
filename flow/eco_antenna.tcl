# Antenna diodes on the ECO database
source flow/setup.tcl
source flow/diodes.tcl

read_db $out/eco.odb
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports

# Read the gates that the strict deck found, in um
set gates_file $::env(ANTENNA_GATES)
set handle [open $gates_file]
set gates [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $gates]} { error "eco_antenna: $gates_file lists no gates" }

# Find the input pin of each gate
# In a standard cell the gate lies under the cell, next to its own input
# pin. In a macro the gate lies inside, a few um from its pin on the edge,
# so every input pin within 3 um in x takes a diode.
set pins {}
foreach line $gates {
    if {[llength $line] != 3} { error "eco_antenna: unreadable line '$line' in $gates_file" }
    lassign $line gate_x gate_y name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_antenna: no cell $name in $out/eco.odb" }
    set x [expr {round($gate_x * $dbu)}]
    set y [expr {round($gate_y * $dbu)}]
    set nearest ""
    set nearest_distance ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + ([[$inst getMaster] isBlock] ? 0 : abs($pin_y - $y))}]
        if {[[$inst getMaster] isBlock] && $distance <= 3 * $dbu} { dict set pins [$inst getName]/[[$iterm getMTerm] getName] $iterm }
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} { error "eco_antenna: $name has no connected input" }
    if {![[$inst getMaster] isBlock] || $nearest_distance > 3 * $dbu} {
        dict set pins [$inst getName]/[[$nearest getMTerm] getName] $nearest
    }
}
puts "eco_antenna: [llength $gates] failing gates on [dict size $pins] pins"

# Put a diode beside each of those pins
remove_fillers
global_route -start_incremental
set served [served_pins]
set placed {}
set touched {}
dict for {name iterm} $pins {
    set net [$iterm getNet]
    if {[dict exists $served $name] && [dict get $served $name] eq [$net getName]} {
        puts "eco_antenna: $name already has its diode, which the deck finds joined too high"
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 7 * $dbu : [$box yMax] + 7 * $dbu}]
    }
    lappend placed [list [new_diode antenna_diode $net $name $x $y] {*}[lrange [$iterm getAvgXY] 1 2]]
    dict set touched [$net getName] $net
}

# Legalize only the new diodes
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact -index 0 $placed $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
diode_reach $placed

# Reroute the nets that took a diode
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_antenna: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco_antenna_congestion.rpt
detailed_route -output_drc $reports/eco_antenna_violations.rpt -verbose 1
if {[check_antennas -report_file $reports/eco_antenna_antennas.txt]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/eco_antenna_violations.rpt -verbose 1
}

# Fill again and join the new cells to the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage eco
write_def $out/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/eco.v
puts "eco_antenna: wrote $out/eco.def and $out/eco.v"
