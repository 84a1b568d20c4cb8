# Placed design with one signal wire on TopMetal2

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set net [[$block findBTerm mdm_ready] getNet]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set box [[$block findBTerm mdm_ready] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 20000}]

# Run a short TopMetal2 segment beside the port
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10000}] $y
$encoder end
write_db $::env(BAD_DB)
