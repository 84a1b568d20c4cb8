# Fanout check on data and enable nets
# Usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_fanout.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "check_fanout: set CHECK_DB to an existing database"
}
read_db $::env(CHECK_DB)
set limit 20
set clock_pins {CLK A_CLK A_BIST_CLK GATE_N}
puts "check_fanout: checking $::env(CHECK_DB)"

# Count the loads of every signal net that is not part of a clock tree
set worst 0
set worst_net ""
set over {}
set over_kit 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in $clock_pins} { set clock 1; break }
        incr loads
    }
    if {$clock} continue
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    incr nets
    if {$loads > 8} { incr over_kit }
    if {$loads > $worst} { set worst $loads; set worst_net [$net getName] }
    if {$loads > $limit} { lappend over [list [$net getName] $loads] }
}
if {!$nets} { error "check_fanout: no signal nets in $::env(CHECK_DB)" }
puts "check_fanout: $nets data and enable nets, largest fanout $worst on $worst_net, $over_kit over the kit's 8"

foreach item [lrange [lsort -integer -decreasing -index 1 $over] 0 9] {
    puts "check_fanout: FAIL [lindex $item 0] drives [lindex $item 1] loads"
}
if {[llength $over]} {
    error "check_fanout: [llength $over] nets drive more than $limit loads"
}
puts "check_fanout: PASS, no net over $limit"
