# Parasitics of an ECO database
source flow/setup.tcl

set eco_db $::env(ECO_DB)
set spef_dir $::env(ECO_SPEF_DIR)
if {![file exists $eco_db]} { error "eco1_extract: missing $eco_db" }
file mkdir $spef_dir

# Extract with the platform's rules
# This session never writes the database, because extraction drops the
# router's patches.
read_db $eco_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_dir/nominal.spef

# Scale the wire capacitance 12% up for slow and down for fast, as sign-off does
set handle [open $spef_dir/nominal.spef]
set spef [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" scaled]} {
        error "eco1_extract: no *C_UNIT line in $spef_dir/nominal.spef"
    }
    set handle [open $spef_dir/$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
puts "eco1_extract: wrote nominal, slow and fast SPEF of [file tail $eco_db] in $spef_dir"
