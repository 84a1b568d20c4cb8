# Scan chain check
# Usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_scan_chains.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "check_scan_chains: set CHECK_DB to an existing database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_count 8
set failures {}
proc fail {text} { lappend ::failures $text; puts "check_scan_chains: FAIL $text" }
puts "check_scan_chains: checking $::env(CHECK_DB)"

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
proc first_stage {inst} {
    set source [net_source [[$inst findITerm D] getNet]]
    if {$source eq "" || [[ord::get_db_block] findBTerm $source] ne "NULL"} { return 0 }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
    return [expr {[$source findITerm CLK] ne "NULL" && [clock_of $source] ne [clock_of $inst]}]
}

# Scan inputs that a net reaches, directly or through repair buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return $found
}

# The nets a net drives through repair buffers, for finding its output port
proc buffered_nets {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
            set out [[[$iterm getInst] findITerm X] getNet]
            if {$out ne "NULL"} { lappend nets $out; lappend pending $out }
        }
    }
    return $nets
}

# Every scan flop must sit on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {!$scan_flops} { error "check_scan_chains: no scan flops in $::env(CHECK_DB)" }

# Walk each chain from its scan_in port, through Q and SCD, to its scan_out port
set lengths {}
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] is not connected"; lappend lengths 0; continue }
    set net [$bterm getNet]
    set members {}
    set domains {}
    set ended 0
    for {set step 0} {$step <= $scan_flops + 2} {incr step} {
        set ports {}
        foreach reached [buffered_nets $net] { lappend ports {*}[lmap b [$reached getBTerms] { $b getName }] }
        if {"scan_out\[$chain\]" in $ports} { set ended 1; break }
        set next [scan_loads $net]
        if {[llength $next] != 1} { fail "chain $chain forks or stops after [llength $members] cells at net [$net getName]"; break }
        set inst [lindex $next 0]
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { fail "chain $chain stops at [$inst getName]"; break }
    }
    if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]"; lappend lengths 0; continue }

    # Count flops and check the clock order along the chain
    set flops [lmap inst $members { if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue; set inst }]
    incr seen [llength $flops]
    lappend lengths [llength $flops]
    set clocks [lmap inst $flops { clock_of $inst }]
    set first_reg [lsearch -exact $clocks clk_reg]
    if {$first_reg >= 0} {
        if {[lsearch -exact [lrange $clocks $first_reg end] clk_core] >= 0} { fail "chain $chain returns to clk_core after clk_reg" }
        set before [lindex $members [expr {[lsearch -exact $members [lindex $flops $first_reg]] - 1}]]
        if {$first_reg > 0 && [[$before getMaster] getName] ne "sg13g2_dllrq_1"} { fail "chain $chain enters clk_reg without a lockup latch" }
    }
    if {[first_stage [lindex $flops end]]} { fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]" }
    puts "check_scan_chains: chain $chain has [llength $flops] flops, last [[lindex $flops end] getName]"
}

# Balance within 1% of the mean
if {$seen != $scan_flops} { fail "chains hold $seen of $scan_flops scan flops" }
set mean [expr {double($scan_flops) / $chain_count}]
foreach length $lengths {
    if {abs($length - $mean) > max(1.0, 0.01 * $mean)} { fail [format "chain lengths %s are not within 1%% of %.1f" $lengths $mean]; break }
}

if {[llength $failures]} {
    error "check_scan_chains: [llength $failures] problems in $::env(CHECK_DB)"
}
puts "check_scan_chains: PASS, $scan_flops flops in $chain_count chains"
