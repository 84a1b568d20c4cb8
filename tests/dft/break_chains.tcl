# Placed design with chain 2 cut open and chain 5 one flop short

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Find the scan input that a net reaches, directly or through buffers
proc next_scan {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set found [next_scan [[$inst findITerm X] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# Walk a chain from its scan_in port to the scan input of a given flop
proc scan_input {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step <= $position} {incr step} {
        set iterm [next_scan $net]
        if {$iterm eq ""} { error "break_chains: chain $chain ends before flop $position" }
        set net [[[$iterm getInst] findITerm Q] getNet]
    }
    return $iterm
}

# Leave the scan input of flop 200 of chain 2 open
set cut [scan_input 2 200]
puts "break_chains: opening [[$cut getInst] getName]/SCD on chain 2"
$cut disconnect

# Feed flop 101 of chain 5 from the scan input of flop 100, skipping flop 100
set skipped [scan_input 5 100]
set bypassed [scan_input 5 101]
set source [$skipped getNet]
puts "break_chains: skipping [[$skipped getInst] getName] on chain 5"
$bypassed disconnect
$bypassed connect $source

write_db $::env(BAD_DB)
