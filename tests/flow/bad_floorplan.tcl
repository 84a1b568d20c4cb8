# Floorplan with an overlapping memory, a turned memory and a stray modem pin

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Slide u_result onto u_replica_bank1
foreach inst [$block getInsts] {
    if {[string match u_result* [$inst getName]]} { set result $inst }
    if {[string match u_replica_bank1* [$inst getName]]} { set replica $inst }
    if {[string match u_capture_bank0* [$inst getName]]} { set capture $inst }
}
$result setPlacementStatus PLACED
$result setLocation [expr {[[$replica getBBox] xMin] + 100000}] [[$result getBBox] yMin]
$result setPlacementStatus FIRM

# Turn u_capture_bank0 so its pins face north into the die edge
$capture setPlacementStatus PLACED
$capture setOrient MX
$capture setPlacementStatus FIRM

# Move mdm_valid to the south edge
foreach bpin [[$block findBTerm mdm_valid] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 500000 0 500200 800
}

write_db $::env(BAD_DB)
