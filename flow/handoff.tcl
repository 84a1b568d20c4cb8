# Hand-off views of baarn_rtt
# HANDOFF_STEP picks the view: "layout" writes the SPEFs, LEF and pin order,
# "model" the Liberty model of the corner in FLOW_CORNERS, "sdc" the
# constraints of the mode in FLOW_SDC.
source flow/setup.tcl

set step $::env(HANDOFF_STEP)
set handoff $out/handoff
file mkdir $handoff
read_db $out/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "layout"} {
    # Extract the routed database, which this session never writes back
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/baarn_rtt.spef

    # Write the slow and fast corners' parasitics with the wire capacitance
    # 12% above and below nominal, which is how sign-off times those corners
    set handle [open $handoff/baarn_rtt.spef]
    set spef [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" scaled]} {
            error "handoff: no *C_UNIT line in the SPEF"
        }
        set handle [open $handoff/baarn_rtt_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
    unset spef scaled

    # Write the abstract with every layer under the block's signals blocked
    write_abstract_lef -bloat_occupied_layers $handoff/baarn_rtt.lef

    # List the pins by edge, west to east and south to north, and the supply
    # straps last
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                # Skip the stubs that mark each strap's ends on the die edge
                set inside 0
                foreach other [$bpin getBoxes] {
                    if {$other ne $box && [$other getDY] > [$box getDY] &&
                        [$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax] &&
                        [$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax]} {
                        set inside 1
                    }
                }
                if {$inside} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set side [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
                if {$x <= [$die xMin] + 1} { set side west }
                if {$x >= [$die xMax] - 1} { set side east }

                # Supply straps run the height of the block and are met from above
                if {[$box getDY] > [$die dy] / 2} { set side over }
                set along [expr {$side in {north south} ? $x : $y}]
                lappend pins [list $side $along [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    set handle [open $handoff/baarn_rtt_pins.txt w]
    puts $handle [format "%-6s %-24s %-7s %-10s %10s %10s" side pin dir layer x_um y_um]
    foreach side {north south west east over} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
            lassign $pin side along name direction layer x y
            puts $handle [format "%-6s %-24s %-7s %-10s %10.3f %10.3f" $side $name $direction $layer $x $y]
        }
    }
    close $handle
    puts "handoff: wrote the SPEF, LEF and [llength $pins] pins to $handoff"
} elseif {$step eq "model"} {
    # Time one corner alone, so the model takes no other corner's delays
    set corner $::env(FLOW_CORNERS)
    set ::clock_tree_built 1
    set ::sdc_model_view 1
    read_constraints
    read_spef -corner $corner $handoff/baarn_rtt_$corner.spef
    write_timing_model -library_name baarn_rtt_$corner $handoff/baarn_rtt_$corner.lib
    puts "handoff: wrote $handoff/baarn_rtt_$corner.lib"
} elseif {$step eq "sdc"} {
    # Write the mode's constraints flat, with every value resolved
    set ::clock_tree_built 1
    read_constraints
    set mode [file rootname [file tail $::env(FLOW_SDC)]]
    write_sdc -no_timestamp $handoff/baarn_rtt_$mode.sdc
    puts "handoff: wrote $handoff/baarn_rtt_$mode.sdc"
} else {
    error "handoff: HANDOFF_STEP is $step, not layout, model or sdc"
}
