# Netlist of a database

if {![info exists ::env(NETLIST_DB)] || ![file exists $::env(NETLIST_DB)]} {
    error "write_netlist: set NETLIST_DB to an existing database"
}
if {![info exists ::env(NETLIST_OUT)]} { error "write_netlist: set NETLIST_OUT" }
read_db $::env(NETLIST_DB)

# Write without supply pins, for simulation
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
