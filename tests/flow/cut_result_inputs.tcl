# Placed design with the result SRAM's write inputs cut off

read_db $::env(GOOD_DB)
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_result.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(A_DIN|A_ADDR|A_WEN|A_MEN)(\[\d+\])?$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        $iterm disconnect
        incr cut
    }
}
if {!$cut} { error "cut_result_inputs: no u_result input to cut" }
puts "cut_result_inputs: cut $cut pins"
write_db $::env(BAD_DB)
