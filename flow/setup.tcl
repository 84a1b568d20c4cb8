# Kit views, corners and parasitics

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(FLOW_OUT)
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Take the memories from the kit, whose 256x64 Liberty has the right output
# capacitance limit (the platform copy gives 6.4e-14 pF and stops repair)
proc macro_view {master kind corner} {
    set path [expr {$kind eq "lef" ? "$::sram/lef/$master.lef" : "$::sram/lib/${master}_$corner.lib"}]
    if {![file exists $path]} { error "setup: no $kind view of $master at $corner" }
    return $path
}

# Read Liberty at the slow and fast corners, or at the corners named in FLOW_CORNERS
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    if {$corner ni $corners} continue
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $macro_masters {
        read_liberty -corner $corner [macro_view $master lib $macros]
    }
}

# Read the physical views unless a database brings them
proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef ""]
    }
}

# Read the flow's constraints and stop on any warning
proc read_constraints {} {
    set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "sdc/flow.sdc"}]
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp -line {^\[?(WARNING|ERROR).*$} $sdc_log problem]} {
        error "setup: $sdc does not read cleanly: $problem"
    }
    source $::platform/setRC.tcl

    # Raise Metal5 to the capacitance that extraction gives
    # A fit of the extracted SPEF of run 004 against routed length gives
    # 0.156 fF/um on Metal5, against 0.086 in the platform's table, and long
    # SRAM read-data wires on Metal5 then broke the 64 fF pin limit unseen.
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.56E-04

    # Time clock wires as the router lays the long ones
    # The platform's clock wire (2.49 ohm and 0.145 fF per um) is a lower-layer
    # figure. Clock nets over 400 um, which set the branches' latency here, run
    # on Metal4 and Metal5 and extract at 1.19 ohm and 0.137 fF per um (run
    # 006). With the platform figure the builder saw the long lane branches
    # 0.2 to 0.4 ns late, delayed the short ones to match, and the extracted
    # tree spread 0.65 ns with the lanes earliest.
    set_wire_rc -clock -resistance 1.19E-03 -capacitance 1.37E-04
}

# Save the stage database
proc save_stage {name} {
    write_db $::out/$name.odb
    puts "$name: wrote $::out/$name.odb"
}
