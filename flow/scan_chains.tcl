# Scan chain stitching by placement
# Sourced by place.tcl once the cells have a first placement.

set block [ord::get_db_block]
set chain_count 8

# Follow a net back through buffers, inverters and clock gates to a port or a cell
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

proc clock_of {inst} { return [net_source [[$inst findITerm CLK] getNet]] }

# A first synchronizer stage takes its D from another clock domain or a constant
# The core-in-reset flag samples rst_core_n as data, so a flop fed straight
# from a reset port is a first stage too.
proc first_stage {inst} {
    set source [net_source [[$inst findITerm D] getNet]]
    if {$source eq ""} { return 0 }
    if {[[ord::get_db_block] findBTerm $source] ne "NULL"} { return [expr {$source in {rst_core_n rst_reg_n}}] }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[$source findITerm CLK] ne "NULL" && [clock_of $source] ne [clock_of $inst]} { return 1 }
    return 0
}

# A chain may end on a flop that reset clears, so scan_out is known after reset
proc good_tail {inst} {
    if {[first_stage $inst]} { return 0 }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} { return 0 }
    set source [net_source [$reset getNet]]
    if {$source eq "" || [[ord::get_db_block] findBTerm $source] ne "NULL"} { return 1 }
    return [expr {![string match sg13g2_tie* [[$source getMaster] getName]]}]
}

# Move the last member that can end a chain to the end
proc end_well {members} {
    for {set k [expr {[llength $members] - 1}]} {$k > 0 && ![good_tail [lindex $members $k]]} {incr k -1} {}
    return [concat [lreplace $members $k $k] [list [lindex $members $k]]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_chains: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# Order flops up the western half of a strip and down its eastern half
proc serpentine {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap item [concat $up $down] { lindex $item 0 }]
}

# Sort the scan flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    switch [clock_of $inst] {
        clk_core { lappend core_flops $inst }
        clk_reg { lappend reg_flops $inst }
        default { error "scan_chains: [$inst getName] is clocked by neither clk_core nor clk_reg" }
    }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
if {$total < $chain_count} { error "scan_chains: only $total scan flops" }
puts "scan_chains: $total scan flops, [llength $reg_flops] of them on clk_reg"

# Split clk_core flops west to east, so chain 7 at the east takes the clk_reg tail
set core_by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {round(double($total) * ($chain + 1) / $chain_count)}]
    if {$chain == $chain_count - 1} { set end [llength $core_by_x] }
    set members [serpentine [lmap item [lrange $core_by_x $start [expr {$end - 1}]] { lindex $item 0 }]]
    set start $end

    # End the chain on a reset flop that is no first synchronizer stage
    if {$chain < $chain_count - 1 || ![llength $reg_flops]} {
        set members [end_well $members]
    }
    set chains($chain) $members
}

# Borrow a reset flop from the nearest other chain where a chain has none of its own
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $chain_count - 1 && [llength $reg_flops]} { continue }
    if {[good_tail [lindex $chains($chain) end]]} { continue }
    lassign [[lindex $chains($chain) end] getLocation] x y
    set best ""
    foreach other [array names chains] {
        if {$other == $chain} { continue }
        set members $chains($other)
        for {set k 0} {$k < [llength $members] - 1} {incr k} {
            set inst [lindex $members $k]
            if {![good_tail $inst]} { continue }
            lassign [$inst getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $k] }
        }
    }
    if {$best eq ""} { error "scan_chains: no reset flop can end chain $chain" }
    lassign $best distance other k
    lappend chains($chain) [lindex $chains($other) $k]
    set chains($other) [lreplace $chains($other) $k $k]
    puts "scan_chains: chain $chain ends on a reset flop from chain $other, [expr {$distance / 1000}] um away"
}

# Put the clk_reg flops behind a lockup latch at the tail of the last chain
set last [expr {$chain_count - 1}]
if {[llength $reg_flops]} {
    set tail [end_well [serpentine $reg_flops]]
    set launch [lindex $chains($last) end]
    set latch [new_cell sg13g2_dllrq_1 scan_lockup_$last $launch]
    set tie [new_cell sg13g2_tiehi scan_lockup_tie_$last $launch]
    [$latch findITerm D] connect [output_net $launch Q]
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect [output_net $tie L_HI]
    set chains($last) [concat $chains($last) [list $latch] $tail]
}

# Stitch each chain from scan_in to scan_out
set report [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set flops 0
    foreach inst $chains($chain) {
        set input [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? "SCD" : "D"}]
        if {$input eq "SCD"} {
            [$inst findITerm SCD] connect $previous
            incr flops
        }
        set previous [output_net $inst Q]
    }

    # Move the output port from its tie cell to the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lsearch -all -not [lmap iterm [$old getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    puts $report "chain $chain flops $flops first [[lindex $chains($chain) 0] getName] last [[lindex $chains($chain) end] getName]"
    puts "scan_chains: chain $chain has $flops flops"
}
close $report
