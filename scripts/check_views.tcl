# Hand-off view check
# Usage: HANDOFF_DIR=build/flow/handoff VIEW_WORK=DIR [VIEW_MODE=func|shift] openroad -exit scripts/check_views.tcl
#
# Without VIEW_MODE the session reads the LEF, the pin order and both Liberty
# models, and places the block in a test top level. With VIEW_MODE it reads
# the netlist, that mode's SDC and the SPEF. The kit's views are the only
# other input.

set views $::env(HANDOFF_DIR)
set work $::env(VIEW_WORK)
set platform $::env(PLATFORM_DIR)
file mkdir $work
set failures 0

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

# Run a command and fail on every warning or error that it logs, except
# those that the kit's own views give
proc quiet {what command {kit_warnings {}}} {
    tee -variable log $command
    foreach line [split $log "\n"] {
        if {![regexp {^\[?(WARNING|ERROR) ([A-Z]+-[0-9]+)} $line -> level code]} continue
        if {$code ni $kit_warnings} { fail "$what: $line" }
    }
    return $log
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::failures failures"
        exit 1
    }
    puts "check_views: PASS"
}

# Read one mode's constraints on the netlist
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set mode $::env(VIEW_MODE)
    set sram $::env(SRAM_DIR)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_lef $sram/lef/$master.lef
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
    }
    quiet "netlist" [list read_verilog $views/baarn_rtt.v]
    quiet "netlist" [list link_design baarn_rtt]
    quiet "$mode SDC" [list read_sdc $views/baarn_rtt_$mode.sdc]
    quiet "SPEF" [list read_spef $views/baarn_rtt.spef]
    foreach clock {clk_core clk_reg} {
        set found [get_clocks -quiet $clock]
        if {![llength $found]} {
            fail "$mode SDC defines no clock $clock"
        } else {
            puts "check_views: $mode SDC has $clock at [get_property $found period] ns"
        }
    }
    finish
    exit
}

# Collect the RTL's port bits
set handle [open rtl/baarn_rtt.sv]
set rtl_text [read $handle]
close $handle
set rtl_ports [dict create]
set in_ports 0
foreach line [split $rtl_text "\n"] {
    set line [string trim $line]
    if {!$in_ports} {
        if {$line eq ") ("} { set in_ports 1 }
        continue
    }
    if {$line eq ");"} break
    if {$line eq "" || [string match "//*" $line] || [regexp {^/\*.*\*/$} $line]} continue
    if {![regexp {^(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+),?$} $line -> direction range msb name]} {
        fail "RTL port line not understood: $line"
        continue
    }
    set direction [string toupper $direction]
    if {$range eq ""} {
        dict set rtl_ports $name $direction
    } else {
        for {set bit 0} {$bit <= $msb} {incr bit} { dict set rtl_ports "$name\[$bit\]" $direction }
    }
}
if {![dict size $rtl_ports]} { fail "no ports found in rtl/baarn_rtt.sv" }
puts "check_views: the RTL has [dict size $rtl_ports] port bits"

# Collect the specification's pin edges
set handle [open doc/specification.rst]
set spec_text [read $handle]
close $handle
set edges {}
if {![regexp {\* - Pins\s+- Edge\n(.*?)\n\n} $spec_text -> table]} {
    fail "the specification has no Pins and Edge table"
    set table ""
}
foreach {-> patterns edge} [regexp -all -inline {\* - ([^\n]+)\n\s+- ([^\n]+)} $table] {
    foreach pattern [split $patterns ","] {
        lappend edges [string trim $pattern] $edge
    }
}

# Read the abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
quiet "LEF" [list read_lef $views/baarn_rtt.lef]
set master [[ord::get_db] findMaster baarn_rtt]
if {$master eq "NULL"} {
    fail "the LEF has no macro baarn_rtt"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "check_views: LEF macro is $width x $height um"

# Check each LEF pin against the RTL and the specification
set lef_pins [dict create]
set straps [dict create VDD {} VSS {}]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }

    # Supplies are full-height TopMetal1 straps
    if {$type in {POWER GROUND}} {
        if {$name ni {VDD VSS} || ($name eq "VDD") != ($type eq "POWER")} {
            fail "supply pin $name is $type"
            continue
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer ne "TopMetal1"} { fail "$name has a shape on $layer" }
            if {$y1 - $y0 > $height / 2} { dict lappend straps $name [expr {($x0 + $x1) / 2}] }
        }
        continue
    }
    if {![dict exists $rtl_ports $name]} {
        fail "LEF pin $name is not an RTL port"
        continue
    }
    if {[$mterm getIoType] ne [dict get $rtl_ports $name]} {
        fail "LEF pin $name is [$mterm getIoType], the RTL has [dict get $rtl_ports $name]"
    }
    if {[llength $boxes] != 1} {
        fail "LEF pin $name has [llength $boxes] shapes"
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} { fail "LEF pin $name is on $layer" }
    set side ""
    if {$y0 <= 0.0} { set side south }
    if {$y1 >= $height} { set side north }
    if {$x0 <= 0.0} { set side west }
    if {$x1 >= $width} { set side east }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict set lef_pins $name [list $side [$mterm getIoType] $layer $x $y]

    # Match the pin with the first row of the specification's table that names it
    set rule ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set rule $edge
            break
        }
    }
    if {$rule eq ""} {
        fail "the specification gives no edge for $name"
        continue
    }
    if {![string match "$side*" $rule]} { fail "LEF pin $name is on the $side edge, the specification says $rule" }
    if {[string match "*western*" $rule] && $x > $width / 2} { fail "LEF pin $name at x $x is not in the western half" }
    if {[string match "*middle*" $rule] && abs($x - $width / 2) > 0.01 * $width} { fail "LEF pin $name at x $x is not at the middle" }
    if {[string match "*east end*" $rule] && $x < 0.9 * $width} { fail "LEF pin $name at x $x is not at the east end" }
}
dict for {name direction} $rtl_ports {
    if {![dict exists $lef_pins $name]} { fail "RTL port $name has no LEF pin" }
}
puts "check_views: [dict size $lef_pins] signal pins, [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps in the LEF"

# Hold the pin order to the LEF
set handle [open $views/baarn_rtt_pins.txt]
set listed [dict create]
set listed_straps [dict create VDD {} VSS {}]
gets $handle header
while {[gets $handle line] >= 0} {
    if {![regexp {^(north|south|west|east|over)\s+(\S+)\s+(INPUT|OUTPUT|INOUT)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> side name direction layer x y]} {
        fail "pin order line not understood: $line"
        continue
    }
    if {$name in {VDD VSS}} {
        if {$side ne "over"} { fail "pin order lists $name at $x as $side" }
        dict lappend listed_straps $name $x
        continue
    }
    if {[dict exists $listed $name]} { fail "pin order lists $name twice" }
    dict set listed $name 1
    if {![dict exists $lef_pins $name]} {
        fail "pin order lists $name, which the LEF does not have"
        continue
    }
    lassign [dict get $lef_pins $name] lef_side lef_direction lef_layer lef_x lef_y
    if {$side ne $lef_side || $direction ne $lef_direction || $layer ne $lef_layer ||
        abs($x - $lef_x) > 0.001 || abs($y - $lef_y) > 0.001} {
        fail "pin order has $name as $side $direction $layer $x $y, the LEF as $lef_side $lef_direction $lef_layer $lef_x $lef_y"
    }
}
close $handle
dict for {name pin} $lef_pins {
    if {![dict exists $listed $name]} { fail "pin order leaves out $name" }
}
foreach net {VDD VSS} {
    set lef_x [lsort -real [dict get $straps $net]]
    set listed_x [lsort -real [dict get $listed_straps $net]]
    if {[llength $lef_x] == 0 || [llength $lef_x] != [llength $listed_x]} {
        fail "pin order lists [llength $listed_x] $net straps, the LEF has [llength $lef_x]"
        continue
    }
    foreach a $lef_x b $listed_x {
        if {abs($a - $b) > 0.001} { fail "$net strap at $b in the pin order is at $a in the LEF" }
    }
}
puts "check_views: pin order read, [dict size $listed] signal pins"

# Read each timing model and list its ports and arcs
# VIEW_MODELS names the model families, each with a slow and a fast library
set families [expr {[info exists ::env(VIEW_MODELS)] && $::env(VIEW_MODELS) ne "" ? $::env(VIEW_MODELS) : "baarn_rtt"}]
foreach family $families {
    set insertion [dict create]
    foreach corner {slow fast} {
        set library ${family}_$corner
        quiet "$library Liberty" [list read_liberty $views/$library.lib]
        set cell [get_lib_cells -quiet $library/baarn_rtt]
        if {![llength $cell]} {
            fail "$library.lib has no cell baarn_rtt"
            continue
        }
        set model_ports [dict create]
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_pwr_gnd]} continue
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} { dict set model_ports [[$members next] name] [list] }
                $members finish
            } else {
                dict set model_ports [$port name] [list]
            }
        }
        $iterator finish
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
            dict lappend model_ports [[$arc_set to] name] [list $from_name [$arc_set role]]
        }

        # Every port is there, every clock drives the model, and every data
        # port has a check or a delay
        set clocks {}
        dict for {name direction} $rtl_ports {
            if {![dict exists $model_ports $name]} {
                fail "$library has no port $name"
                continue
            }
            set roles {}
            foreach arc [dict get $model_ports $name] {
                lassign $arc from role
                lappend roles $role
                if {$from ne ""} { lappend clocks $from }
            }
            if {$name in {clk_core clk_reg}} {
                foreach role {"min clock tree path" "max clock tree path"} {
                    if {$role ni $roles} { fail "$library has no $role arc on $name" }
                }
            } elseif {$name in {scan_en scan_mode}} {
                continue
            } elseif {$direction eq "INPUT" && ![llength [lsearch -all -inline -regexp $roles {setup|recovery}]]} {
                fail "$library has no setup arc on $name"
            } elseif {$direction eq "OUTPUT" && ![llength [lsearch -all -inline -regexp $roles {[Cc]lk to Q|rising_edge}]]} {
                fail "$library has no clock-to-output arc on $name"
            }
        }
        dict for {name arcs} $model_ports {
            if {$name ni {VDD VSS} && ![dict exists $rtl_ports $name]} { fail "$library port $name is not an RTL port" }
        }
        foreach clock {clk_core clk_reg} {
            if {$clock ni $clocks} { fail "$library has no arc related to $clock" }
        }

        # Read the clock insertion delays from the model's text
        set handle [open $views/$library.lib]
        set text [read $handle]
        close $handle
        foreach clock {clk_core clk_reg} {
            foreach kind {min max} {
                set pattern "pin\\(\"$clock\"\\).*?timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
                if {![regexp -- $pattern $text -> value]} {
                    fail "$library: no $kind clock tree delay for $clock in the text"
                    continue
                }
                dict set insertion $corner $clock $kind $value
            }
            if {[dict exists $insertion $corner $clock max]} {
                puts "check_views: $library $clock insertion [dict get $insertion $corner $clock min] to [dict get $insertion $corner $clock max] ns"
            }
        }
    }

    # A fast model with slow delays means the corners were mixed
    foreach clock {clk_core clk_reg} {
        if {[dict exists $insertion fast $clock max] && [dict exists $insertion slow $clock max] &&
            [dict get $insertion fast $clock max] >= [dict get $insertion slow $clock max]} {
            fail "$family: the fast model's $clock insertion is not below the slow model's"
        }
    }
}

# Place the block in a test top level with a port for each pin
set buses [dict create]
dict for {name direction} $rtl_ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set msb [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
        dict set buses $base [list $direction $msb]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set handle [open $work/chip_top.v w]
puts $handle "module chip_top ([join [dict keys $buses] ", "]);"
dict for {name bus} $buses {
    lassign $bus direction msb
    puts $handle "  [string tolower $direction] [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
}
set connections {}
foreach name [dict keys $buses] { lappend connections ".$name\($name\)" }
puts $handle "  baarn_rtt u_rtt ([join $connections ", "]);"
puts $handle "endmodule"
close $handle
read_verilog $work/chip_top.v
quiet "test top level" {link_design chip_top}

# Keep the block's origin on the 0.48 um site grid
set margin 100.8
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]

# Use the block's own track grid, whose vertical tracks are on the 0.48 um sites
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set block [ord::get_db_block]
set instance [$block findInst u_rtt]
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# Reach every signal pin from the top level's router
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-TopMetal1
# The kit's technology LEF has enclosure rules that the router skips (DRT-0349)
set log [quiet "pin access" {pin_access} {DRT-0349}]
if {![regexp {#macroNoAp\s*=\s*(\d+)} $log -> without_access]} {
    fail "pin_access printed no count of pins without access"
} elseif {$without_access != 0} {
    fail "$without_access block pins have no access point"
} else {
    puts "check_views: every block pin has an access point"
}

# Connect the supply straps from TopMetal2, as the top level's grid will
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}
define_pdn_grid -name block -macro -instances u_rtt -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach net {VDD VSS} {
    set via_x {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { lappend via_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $margin}] }
        }
    }
    set unconnected 0
    foreach x [dict get $straps $net] {
        set near 0
        foreach via $via_x { if {abs($via - $x) < 2.0} { incr near } }
        if {!$near} { incr unconnected }
    }
    if {$unconnected} {
        fail "$unconnected $net straps take no via from TopMetal2"
    } else {
        puts "check_views: every $net strap takes vias from TopMetal2 ([llength $via_x] vias)"
    }
}
finish
