# Timing repair of the release 1.1 ECO
source flow/setup.tcl
package require md5

set spef_dir $::env(ECO_SPEF_DIR)
if {[info exists ::env(FLOW_SDC)] && [file tail $::env(FLOW_SDC)] ne "flow.sdc"} {
    error "eco1_repair: repair times both modes with sdc/flow.sdc, not $::env(FLOW_SDC)"
}
foreach path [list $out/eco1_cone.odb $out/eco1_clock_record.txt $spef_dir/slow.spef $spef_dir/fast.spef] {
    if {![file exists $path]} { error "eco1_repair: missing $path" }
}
set started [clock seconds]

read_db $out/eco1_cone.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]
set reports $out/reports
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef

proc boundary_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|tie)} [$master getName]]}]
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
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1_repair: no clock port $port" }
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

# Record every cell with its nets, and every wire
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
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

# Check the clock trees against the start of the ECO
set handle [open $out/eco1_clock_record.txt]
set clock_start [read $handle]
close $handle
set changes [clock_changes $clock_start [clock_record]]
if {[llength $changes]} { error "eco1_repair: eco1_cone.odb differs from the ECO start, first [lindex $changes 0]" }

# Measure what fails
set setup_before [sta::worst_slack -corner slow -max]
set hold_before [sta::worst_slack -corner fast -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco1_repair: before, setup %.3f ns at slow, hold %.3f ns at fast, %d slew and capacitance misses" \
    $setup_before $hold_before $electrical_before]

# Keep the clock trees as they are
# Registers stay free, because hold repair at a scan input buffers the net
# into the register's pin and fails (RSZ-3009) when that register is
# dont_touch. Legalization below keeps every unchanged cell in place, and
# the clock record fails on a register that moved or changed size.
lassign [clock_network] clock_nets clock_cells
set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $clock_cells [$inst getName]]} continue
    if {![$inst isDoNotTouch]} { lappend kept $inst }
    $inst setDoNotTouch 1
}
dict for {name net} $clock_nets {
    if {![$net isDoNotTouch]} { lappend kept $net }
    $net setDoNotTouch 1
}

remove_fillers
set before [cell_states]
set wires_before [wire_states]

# Fix the clock wires for the reroute
# The detailed router rips up any ROUTED wire next to a violation, clock
# nets included, and a first run of the cone stage changed 143 of them. It
# never touches a FIXED wire, so every clock wire is re-encoded FIXED with
# the same shapes here and set back to ROUTED once routing is done.
set clock_calls {}
set clock_shapes {}
dict for {name net} $clock_nets {
    if {[$net getWire] eq "NULL"} continue
    dict set clock_shapes $name [wire_shapes $net]
    dict set clock_calls $name [set_wire_type $net FIXED]
}
puts "eco1_repair: fixed [dict size $clock_calls] clock wires"

global_route -start_incremental

# Repair every endpoint with the margins of release 1.0's ECO
repair_design
repair_timing -setup_margin 0.15 -hold_margin 0.1 -max_utilization 70

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

# Keep the cells to legalize out from under the clock wires
# As in the cone stage, a fixed Metal2 clock wire over a cell's pin leaves
# the router no access to it, so every Metal2 clock segment within 20 um of
# a cell to legalize gets a placement blockage one site wider on each side.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    lappend moving [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set blockages {}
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
                foreach area $moving {
                    lassign $area area_x1 area_y1 area_x2 area_y2
                    if {$x2 >= $area_x1 && $x1 <= $area_x2 && $y2 >= $area_y1 && $y1 <= $area_y2} {
                        lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {max($y2, $y1 + 1)}]]
                        break
                    }
                }
            }
            set last $point
        } elseif {$op in {6 7}} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
puts "eco1_repair: [llength $moving] cells to legalize, [llength $blockages] placement blockages under clock wires"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# Reroute the nets of every cell that changed
set after [cell_states]
set touched {}
foreach {states others} [list $after $before $before $after] {
    dict for {name state} $states {
        if {[dict exists $others $name] && [dict get $others $name] eq $state} continue
        foreach net_name [lindex $state 3] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} { dict set touched $net_name $net }
        }
    }
}
# A register that gained a hold buffer lists its clock net too, but no
# clock pin moves or changes, which the clock record checks below.
dict for {name net} $touched {
    if {[dict exists $clock_nets $name]} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1_repair: [dict size $touched] touched nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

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
puts "eco1_repair: restored $clock_restored clock wires after global routing"
detailed_route -output_drc $reports/eco1_violations.rpt -verbose 1

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/eco1_antennas.txt]} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/eco1_violations.rpt -verbose 1
    puts "eco1_repair: antenna round $round rerouted"
}
set violations 0
if {[file exists $reports/eco1_violations.rpt]} {
    set handle [open $reports/eco1_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set antenna_nets [check_antennas -report_file $reports/eco1_antennas.txt]

# Set the clock wires back to ROUTED
dict for {name calls} $clock_calls { set_wire_type [$block findNet $name] ROUTED }

# Fill again and join the new cells to the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Release the clock trees and registers
foreach object $kept { $object setDoNotTouch 0 }

# Rename nets that share a name with a cell, which no netlist can hold
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "eco1_repair: renamed $renamed nets that shared a name with a cell"

# Check the clock trees, clock-tree cells and registers against the start again
set clock_end [clock_record]
set changes [clock_changes $clock_start $clock_end]
if {[llength $changes]} {
    error "eco1_repair: [llength $changes] clock nets or fixed cells changed, first [lindex $changes 0]"
}
puts "eco1_repair: [dict size [dict get $clock_end net]] clock nets and [dict size [dict get $clock_end cell]] clock-tree cells and registers as at the start"

# Count the changes of this stage
set final [cell_states]
set wires_after [wire_states]
set report_added {}
set report_removed {}
set report_moved {}
set report_resized {}
dict for {name state} $final {
    if {[string match sg13g2_fill* [lindex $state 0]]} continue
    if {![dict exists $before $name]} {
        lappend report_added "$name [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        lappend report_resized "$name [lindex [dict get $before $name] 0] [lindex $state 0]"
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
        lappend report_moved "$name [lrange [dict get $before $name] 1 2] [lrange $state 1 2]"
    }
}
dict for {name state} $before {
    if {![dict exists $final $name]} { lappend report_removed "$name [lindex $state 0]" }
}
set report_rerouted {}
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} { lappend report_rerouted $name }
}

set seconds [expr {[clock seconds] - $started}]
set handle [open $reports/eco1_repair.txt w]
puts $handle [format "setup_wns_slow_ns_before %.3f" $setup_before]
puts $handle [format "hold_wns_fast_ns_before %.3f" $hold_before]
puts $handle "electrical_before $electrical_before"
puts $handle "cells_added [llength $report_added]"
puts $handle "cells_removed [llength $report_removed]"
puts $handle "cells_moved [llength $report_moved]"
puts $handle "cells_resized [llength $report_resized]"
puts $handle "nets_touched [dict size $touched]"
puts $handle "nets_rerouted [llength $report_rerouted]"
puts $handle "route_violations $violations"
puts $handle "antenna_nets $antenna_nets"
puts $handle "nets_renamed $renamed"
puts $handle "clock_wires_restored $clock_restored"
puts $handle "clock_nets_unchanged [dict size [dict get $clock_end net]]"
puts $handle "fixed_cells_unchanged [dict size [dict get $clock_end cell]]"
puts $handle "run_seconds $seconds"
foreach {title items} [list added $report_added removed $report_removed resized $report_resized \
                           moved $report_moved rerouted $report_rerouted] {
    puts $handle ""
    puts $handle "# $title"
    foreach item $items { puts $handle $item }
}
close $handle
puts "eco1_repair: [llength $report_added] cells added, [llength $report_removed] removed, [llength $report_moved] moved, [llength $report_resized] resized, [llength $report_rerouted] nets rerouted, $violations route violations"
if {$violations} { error "eco1_repair: $violations route violations remain, see $reports/eco1_violations.rpt" }

save_stage eco1
write_def $out/eco1.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/eco1.v
puts "eco1_repair: wrote $out/eco1.def and $out/eco1.v"
