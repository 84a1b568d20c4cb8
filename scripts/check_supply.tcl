# Supply connection check
# Usage: CHECK_DB=build/flow/pdn.odb openroad -exit scripts/check_supply.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "check_supply: set CHECK_DB to an existing database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check_supply: checking $::env(CHECK_DB)"

# Every supply pin of every cell and memory is on VDD or VSS
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$open_pins <= 10} { puts "check_supply: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
        }
    }
}
if {$open_pins} { error "check_supply: $open_pins supply pins are not on their net" }

# Each supply net is one piece that reaches every instance, with block pins
foreach net {VDD VSS} {
    if {[$block findBTerm $net] eq "NULL"} { error "check_supply: $net has no block pin" }
    tee -variable grid_text [list check_power_grid -net $net]
    if {![regexp {All shapes on net \S+ are connected} $grid_text] || [regexp -nocase {unconnected|not connected} $grid_text]} {
        error "check_supply: $net is not one connected grid"
    }
}
puts "check_supply: PASS"
