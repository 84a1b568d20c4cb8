# Placed design with one scan chain cut open

read_db $::env(GOOD_DB)
set net [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { $iterm disconnect; break }
}
write_db $::env(BAD_DB)
