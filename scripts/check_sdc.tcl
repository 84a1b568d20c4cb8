# Constraint check on a database
# Usage: CHECK_DB=build/flow/place.odb [FLOW_SDC=FILE] openroad -exit scripts/check_sdc.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "check_sdc: set CHECK_DB to an existing database"
}
source flow/setup.tcl
read_db $::env(CHECK_DB)
read_constraints
source scripts/check_constrained.tcl
puts "check_sdc: PASS"
