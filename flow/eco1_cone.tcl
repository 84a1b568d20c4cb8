# Cone replacement of the release 1.1 ECO
source flow/setup.tcl
package require json
package require md5

set start_db $::env(ECO_START_DB)
set cone_dir $::env(ECO_CONE_DIR)
foreach path [list $start_db $cone_dir/registers.txt $cone_dir/cone.json] {
    if {![file exists $path]} { error "eco1_cone: missing $path" }
}
set started [clock seconds]

read_db $start_db
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports

# Turn a netlist name into the database's, which escapes brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco1_cone: no instance $name in the database" }
    return $inst
}

# Cells that end a cone trace
proc boundary_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|tie)} [$master getName]]}]
}

proc antenna_cell {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# List the loads of a net, leaving out antenna diodes
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [antenna_cell [$iterm getInst]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# List a net's wire, shape by shape and via by via
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set data {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

# List a wire's ops with the wire type of each path masked
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set shapes {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        set opcode [$wire getOpcode $index]
        if {($opcode & 0x1F) in {0 1 2 13}} { set opcode [expr {$opcode & 0x1F}] }
        lappend shapes $opcode [$wire getData $index]
    }
    return $shapes
}

# Decode a wire into encoder calls with another wire type
proc wire_calls {net type} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set calls {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 { set call [list newPath [$decoder getLayer] $type] }
            1 { set call [list newPath [$decoder getJunctionValue] $type] }
            2 { set call [list newPathShort [$decoder getJunctionValue] [$decoder getLayer] $type] }
            3 { set call [list newPathVirtualWire [$decoder getJunctionValue] [$decoder getLayer] $type] }
            4 { lappend calls [list addPoint {*}[lrange [$decoder getPoint] 0 1]]; continue }
            5 { lappend calls [list addPoint {*}[lrange [$decoder getPoint_ext] 0 2]]; continue }
            6 { lappend calls [list addVia [$decoder getVia]]; continue }
            7 { lappend calls [list addTechVia [$decoder getTechVia]]; continue }
            8 {
                set index [$decoder getJunctionId]
                lappend calls [list addRect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
                continue
            }
            9 { lappend calls [list addITerm [$decoder getITerm]]; continue }
            10 { lappend calls [list addBTerm [$decoder getBTerm]]; continue }
            default { error "wire op $op of [$net getName] cannot be re-encoded" }
        }
        set rule ""
        if {[$decoder peek] == 11} {
            $decoder next
            set rule [$decoder getRule]
        }

        # Take the point that a junction path brings with it
        if {$op == 1} {
            set point [$decoder next]
            if {$point == 5} {
                set call [list newPathExt [lindex $call 1] [lindex [$decoder getPoint_ext] 2] $type]
            } elseif {$point != 4} {
                error "a junction of [$net getName] has no point"
            }
        }
        if {$rule ne ""} { lappend call $rule }
        lappend calls $call
    }
    return $calls
}

proc encode_wire {net calls} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach call $calls { $encoder {*}$call }
    $encoder end
}

# Give a net's wire another wire type with the same shapes
proc set_wire_type {net type} {
    set shapes [wire_shapes $net]
    set calls [wire_calls $net $type]
    encode_wire $net $calls
    if {[wire_shapes $net] ne $shapes} { error "re-encoding [$net getName] as $type changed its shapes" }
    return $calls
}

# Find the clock trees from the clock ports through buffers and clock gates
proc clock_network {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk_core clk_reg} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1_cone: no clock port $port" }
        lappend pending [$bterm getNet]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend pending $net }
    }
    set nets {}
    set cells {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] && !($pin eq "CLK" && [string match *lgcp* $master])} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [list $nets $cells]
}

# Record the clock wiring and the places of clock-tree cells and registers
proc clock_record {} {
    lassign [clock_network] nets cells
    set record {}
    dict for {name net} $nets {
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
        dict set record net $name [list [md5::md5 -hex [wire_data $net]] [md5::md5 -hex [join $pins " "]]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![dict exists $cells [$inst getName]] && !([boundary_cell $inst] && ![string match sg13g2_tie* [$master getName]])} continue
        dict set record cell [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Compare a clock record with the start and list every difference
proc clock_changes {start now} {
    set changes {}
    foreach kind {net cell} {
        dict for {name state} [dict get $start $kind] {
            if {![dict exists $now $kind $name]} {
                lappend changes "$kind $name is gone"
            } elseif {[dict get $now $kind $name] ne $state} {
                lappend changes "$kind $name changed from $state to [dict get $now $kind $name]"
            }
        }
        dict for {name state} [dict get $now $kind] {
            if {![dict exists $start $kind $name]} { lappend changes "$kind $name is new" }
        }
    }
    return $changes
}

# Record every cell and every wire
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc wire_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set states [$net getName] [wire_data $net] }
    }
    return $states
}

# Read the register list and the new cone
set handle [open $cone_dir/registers.txt]
set registers [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] ""]
close $handle
if {![llength $registers]} { error "eco1_cone: $cone_dir/registers.txt lists no register" }
set handle [open $cone_dir/cone.json]
set cone [json::json2dict [read $handle]]
close $handle
foreach register $registers { find_inst $register }
set cone_registers [lsort -unique [lmap output [dict get $cone outputs] { dict get $output register }]]
if {$cone_registers ne [lsort -unique $registers]} {
    error "eco1_cone: the cone feeds [llength $cone_registers] registers, the list names [llength $registers]"
}
puts "eco1_cone: [llength $registers] registers, [llength [dict get $cone cells]] new cells"

# Record the start
set clock_start [clock_record]
set handle [open $out/eco1_clock_record.txt w]
puts $handle $clock_start
close $handle
set cells_before [cell_states]
set wires_before [wire_states]
puts "eco1_cone: recorded [dict size [dict get $clock_start net]] clock nets and [dict size [dict get $clock_start cell]] clock-tree cells and registers"

# Fix the clock wires for the reroute
# The detailed router rips up any ROUTED wire next to a violation, clock
# nets included, and a first run changed 143 of them. It never touches a
# FIXED wire, so every clock wire is re-encoded FIXED with the same shapes
# here and set back to ROUTED once routing is done.
lassign [clock_network] clock_nets clock_cells
set clock_calls {}
set clock_shapes {}
dict for {name net} $clock_nets {
    if {[$net getWire] eq "NULL"} continue
    dict set clock_shapes $name [wire_shapes $net]
    dict set clock_calls $name [set_wire_type $net FIXED]
}
puts "eco1_cone: fixed [dict size $clock_calls] clock wires"

remove_fillers
global_route -start_incremental

# Trace the old cone from the D pins for the report
set old_cone {}
set pending {}
foreach register $registers {
    lappend pending [[[find_inst $register] findITerm D] getNet]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[boundary_cell $inst] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
    }
}
puts "eco1_cone: the old cone holds [dict size $old_cone] cells"

# Disconnect the D pins of the listed registers
set touched {}
set pending {}
foreach register $registers {
    set iterm [[find_inst $register] findITerm D]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco1_cone: $register has no D net" }
    $iterm disconnect
    dict set touched [$net getName] 1
    lappend pending [$net getName]
}

# Delete the cells left without a load, back to registers, ports, ties and clock gates
# A cell of the old cone can also feed kept logic, such as the next scan
# flop or a shift of the window registers, so a cell goes only when it has
# lost every load.
set removed {}
set antennas_removed 0
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[boundary_cell $inst]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
                ([llength [net_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} { lappend inputs [$input getName] }
        }
        if {[string match u_correlator.* [$inst getName]]} { error "eco1_cone: the old cone reaches [$inst getName]" }
        dict set removed [$inst getName] [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched $input 1
            lappend pending $input
        }
    }
    foreach iterm [$net getITerms] {
        if {[antenna_cell [$iterm getInst]]} {
            odb::dbInst_destroy [$iterm getInst]
            incr antennas_removed
        }
    }
    if {![llength [$net getITerms]]} {
        dict unset touched $net_name
        odb::dbNet_destroy $net
    }
}
puts "eco1_cone: removed [dict size $removed] cells of the old cone and $antennas_removed antenna diodes"

# Join each boundary input to its source
# Register outputs are found by instance and pin, because the release 1.0
# ECO renamed nets.
set nets {}
set ties {}
foreach input [dict get $cone inputs] {
    set name [dict get $input net]
    switch [dict get $input kind] {
        register - macro {
            set iterm [[find_inst [dict get $input instance]] findITerm [dict get $input pin]]
            if {$iterm eq "NULL"} { error "eco1_cone: no pin [dict get $input instance]/[dict get $input pin]" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_[string map {. _} [dict get $input pin]]_[llength $nets]]
                $iterm connect $net
            }
        }
        port {
            # Take the port's own input buffer where placement put one
            set bterm [$block findBTerm [db_name [dict get $input port]]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1_cone: no port [dict get $input port]" }
            set net [$bterm getNet]
            set loads [net_loads $net]
            if {[llength $loads] == 1 && [regexp {^sg13g2_buf} [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
                }
            }
        }
        tie {
            dict set ties $name [dict get $input value]
            continue
        }
        default { error "eco1_cone: boundary input $name has kind [dict get $input kind]" }
    }
    if {[net_driver $net] eq "NULL" && ![llength [$net getBTerms]]} {
        error "eco1_cone: boundary input $name from [dict get $input kind] has no driver"
    }
    dict set nets $name $net
    dict set touched [$net getName] 1
}

# Create the new cells and their nets
set added {}
set new_cells {}
foreach cell [dict get $cone cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "eco1_cone: no master [dict get $cell master]" }
    set name eco1_[dict get $cell name]
    if {[$block findInst [db_name $name]] ne "NULL"} { error "eco1_cone: $name exists already" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    dict set new_cells [dict get $cell name] $inst
    dict set added [$inst getName] [$master getName]
    dict for {pin net_name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1_cone: $name has no pin $pin" }
        if {[dict exists $ties $net_name]} {
            # Give each tied pin its own tie cell, which placement puts by its sink
            set tie_master [expr {[dict get $ties $net_name] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] eco1_tie_[dict size $added]]
            set net [odb::dbNet_create $block [$tie getName]_net]
            [$tie findITerm [expr {[dict get $ties $net_name] ? "L_HI" : "L_LO"}]] connect $net
            dict set added [$tie getName] $tie_master
            dict set new_cells tie:[$tie getName] $tie
        } else {
            if {![dict exists $nets $net_name]} {
                set net [odb::dbNet_create $block [db_name eco1_$net_name]]
                if {$net eq "NULL"} { error "eco1_cone: net eco1_$net_name exists already" }
                dict set nets $net_name $net
            }
            set net [dict get $nets $net_name]
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# Join the listed registers' D pins to the new cone
foreach output [dict get $cone outputs] {
    set name [dict get $output net]
    if {[dict exists $ties $name]} { error "eco1_cone: [dict get $output register] would take its D from a tie" }
    if {![dict exists $nets $name]} { error "eco1_cone: nothing drives $name for [dict get $output register]" }
    set iterm [[find_inst [dict get $output register]] findITerm [dict get $output pin]]
    if {[$iterm getNet] ne "NULL"} { error "eco1_cone: [dict get $output register] is still connected" }
    $iterm connect [dict get $nets $name]
}

# Check that every new net has one driver and a load
dict for {name net} $nets {
    set drivers [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
    set drivers [expr {$drivers + [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT]]}]
    if {$drivers != 1} { error "eco1_cone: net [$net getName] has $drivers drivers" }
    if {![llength [net_loads $net]] && ![llength [$net getBTerms]]} { error "eco1_cone: net [$net getName] has no load" }
}
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "eco1_cone: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
foreach register $registers {
    set net [[[find_inst $register] findITerm D] getNet]
    if {$net eq "NULL" || [net_driver $net] eq "NULL"} { error "eco1_cone: $register D has no driver" }
}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [net_loads $net]] && [net_driver $net] eq "NULL" && ![llength [$net getBTerms]]} {
        error "eco1_cone: net $name is left without a driver"
    }
}

# Place each new cell among the cells it connects to
# Every new cell starts at the centre of the registers of the cone and then
# moves, twenty times over, to the mean of the pins it shares a net with.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchors {}
foreach register $registers { lappend anchors [inst_centre [find_inst $register]] }
foreach input [dict get $cone inputs] {
    if {[dict get $input kind] eq "register"} { lappend anchors [inst_centre [find_inst [dict get $input instance]]] }
}
set x_start [expr {[tcl::mathop::+ {*}[lmap anchor $anchors { lindex $anchor 0 }]] / [llength $anchors]}]
set y_start [expr {[tcl::mathop::+ {*}[lmap anchor $anchors { lindex $anchor 1 }]] / [llength $anchors]}]
set positions {}
dict for {name inst} $new_cells { dict set positions [$inst getName] [list $x_start $y_start] }
for {set round 0} {$round < 20} {incr round} {
    set moved {}
    dict for {name inst} $new_cells {
        set x_sum 0.0
        set y_sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [antenna_cell $neighbour]} continue
                set position [expr {[dict exists $positions [$neighbour getName]] ? [dict get $positions [$neighbour getName]] : [inst_centre $neighbour]}]
                set x_sum [expr {$x_sum + [lindex $position 0]}]
                set y_sum [expr {$y_sum + [lindex $position 1]}]
                incr count
            }
        }
        if {$count} { dict set moved [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] }
    }
    set positions [dict merge $positions $moved]
}
dict for {name inst} $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Keep the new cells out from under the clock wires
# The clock wires stay fixed, and a Metal2 clock wire over a new cell's pin
# leaves the router no access to that pin except through the clock net.
# Without this, detailed routing stalled at about a hundred Metal2 shorts and
# spacing violations. Each Metal2 clock segment near the cone gets a
# placement blockage one site wider on each side while the new cells are
# placed.
set region_margin [expr {300 * $dbu}]
set region_x [lmap anchor $anchors { lindex $anchor 0 }]
set region_y [lmap anchor $anchors { lindex $anchor 1 }]
set region [list [expr {[tcl::mathfunc::min {*}$region_x] - $region_margin}] [expr {[tcl::mathfunc::min {*}$region_y] - $region_margin}] \
                 [expr {[tcl::mathfunc::max {*}$region_x] + $region_margin}] [expr {[tcl::mathfunc::max {*}$region_y] + $region_margin}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blockages {}
lassign $region region_x1 region_y1 region_x2 region_y2
dict for {name net} $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in {0 1 2 3}} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op in {4 5}} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$layer eq "Metal2" && [llength $last]} {
                set x1 [expr {min([lindex $last 0], [lindex $point 0]) - $site_width}]
                set x2 [expr {max([lindex $last 0], [lindex $point 0]) + $site_width}]
                set y1 [expr {min([lindex $last 1], [lindex $point 1])}]
                set y2 [expr {max([lindex $last 1], [lindex $point 1])}]
                if {$x2 >= $region_x1 && $x1 <= $region_x2 && $y2 >= $region_y1 && $y1 <= $region_y2} {
                    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {max($y2, $y1 + 1)}]]
                }
            }
            set last $point
        } elseif {$op in {6 7}} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
puts "eco1_cone: [llength $blockages] placement blockages under clock wires near the cone"

# Spread and legalize the new cells with every other cell fixed
# A thousand new cells at their targets would fill every free site there and
# leave the global router a hot spot it cannot clear, so global placement
# spreads them first to the design's density.
set statuses {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} continue
    dict set statuses [$inst getName] [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] in {PLACED UNPLACED SUGGESTED}} { $inst setPlacementStatus LOCKED }
}
global_placement -skip_initial_place -density 0.75
detailed_placement
dict for {name state} $statuses {
    lassign $state inst status
    $inst setPlacementStatus $status
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
set displacement 0.0
dict for {name inst} $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    lassign [inst_centre $inst] x_placed y_placed
    set displacement [expr {max($displacement, (abs($x - $x_placed) + abs($y - $y_placed)) / $dbu)}]
}
puts [format "eco1_cone: placed %d new cells, at most %.1f um from their targets" [dict size $new_cells] $displacement]

# Reroute every touched net
set rerouted 0
dict for {name flag} $touched {
    if {[dict exists $clock_nets $name]} { error "eco1_cone: the ECO touches clock net $name" }
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco1_cone: $rerouted touched nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco1_cone_congestion.rpt

# Restore any clock wire that global routing dropped
# Global routing destroys the wire of every net it finds dirty, whatever its
# type, and the detailed router would then route that clock net afresh.
set clock_restored 0
dict for {name calls} $clock_calls {
    set net [$block findNet $name]
    if {[wire_shapes $net] eq [dict get $clock_shapes $name]} continue
    encode_wire $net $calls
    incr clock_restored
}
puts "eco1_cone: restored $clock_restored clock wires after global routing"
save_stage eco1_cone_grt
detailed_route -output_drc $reports/eco1_cone_violations.rpt -verbose 1

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/eco1_cone_antennas.txt]} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/eco1_cone_violations.rpt -verbose 1
    puts "eco1_cone: antenna round $round rerouted"
}
set violations 0
if {[file exists $reports/eco1_cone_violations.rpt]} {
    set handle [open $reports/eco1_cone_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set antenna_nets [check_antennas -report_file $reports/eco1_cone_antennas.txt]

# Set the clock wires back to ROUTED
dict for {name calls} $clock_calls { set_wire_type [$block findNet $name] ROUTED }

# Check the clock trees, clock-tree cells and registers against the start
set clock_end [clock_record]
set changes [clock_changes $clock_start $clock_end]
if {[llength $changes]} {
    error "eco1_cone: [llength $changes] clock nets or fixed cells changed, first [lindex $changes 0]"
}
puts "eco1_cone: [dict size [dict get $clock_end net]] clock nets and [dict size [dict get $clock_end cell]] clock-tree cells and registers as at the start"

# Count the changes
set cells_after [cell_states]
set wires_after [wire_states]
set report_added {}
set report_removed {}
set report_moved {}
set report_resized {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend report_added "$name [lindex $state 0]"
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        lappend report_resized "$name [lindex [dict get $cells_before $name] 0] [lindex $state 0]"
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend report_moved "$name [lrange [dict get $cells_before $name] 1 end] [lrange $state 1 end]"
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] && ![string match sg13g2_fill* [lindex $state 0]]} {
        lappend report_removed "$name [lindex $state 0]"
    }
}
set report_rerouted {}
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} { lappend report_rerouted $name }
}
if {[llength $report_moved]} { error "eco1_cone: [llength $report_moved] cells moved, first [lindex $report_moved 0]" }

# Write the report
set seconds [expr {[clock seconds] - $started}]
set handle [open $reports/eco1_cone.txt w]
puts $handle "registers [llength $registers]"
puts $handle "old_cone_cells [dict size $old_cone]"
puts $handle "old_cone_cells_removed [dict size $removed]"
puts $handle "antenna_cells_removed $antennas_removed"
puts $handle "new_cone_cells [dict size $new_cells]"
puts $handle "cells_added [llength $report_added]"
puts $handle "cells_removed [llength $report_removed]"
puts $handle "cells_moved [llength $report_moved]"
puts $handle "cells_resized [llength $report_resized]"
puts $handle "nets_touched $rerouted"
puts $handle "nets_rerouted [llength $report_rerouted]"
puts $handle [format "placement_displacement_um %.1f" $displacement]
puts $handle "route_violations $violations"
puts $handle "antenna_nets $antenna_nets"
puts $handle "clock_nets_unchanged [dict size [dict get $clock_end net]]"
puts $handle "fixed_cells_unchanged [dict size [dict get $clock_end cell]]"
puts $handle "fill none"
puts $handle "clock_wires_restored $clock_restored"
puts $handle "run_seconds $seconds"
foreach {title items} [list registers $registers added $report_added removed $report_removed \
                           resized $report_resized rerouted $report_rerouted] {
    puts $handle ""
    puts $handle "# $title"
    foreach item $items { puts $handle $item }
}
close $handle
puts "eco1_cone: [llength $report_added] cells added, [llength $report_removed] removed, [llength $report_resized] resized, [llength $report_rerouted] nets rerouted, $violations route violations"
if {$violations} { error "eco1_cone: $violations route violations remain, see $reports/eco1_cone_violations.rpt" }

# Save without fill, which the repair stage places
save_stage eco1_cone
