# Power grid with one memory supply pin left off its net

read_db $::env(GOOD_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_result* [$inst getName]]} { [$inst findITerm VDD!] disconnect }
}
write_db $::env(BAD_DB)
