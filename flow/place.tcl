# Placement of baarn_rtt
source flow/setup.tcl

read_db $out/pdn.odb
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Find each SRAM's read-data gates and registers
# The loads of every output pin sit in the row just below the pin. The
# registers that those gates feed sit one row further down, at the mean
# position of the pins that reach them, which puts a register shared by a
# bank pair halfway between the pair's pins. Both stay fixed through global
# placement, so the rest of the logic is placed around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc is_register {inst} { return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"}] }
set read_gates {}
set read_registers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set bottom [[$macro getBBox] yMin]
    foreach pin [$macro getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        set front {}
        foreach load [[$pin getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} continue
            dict lappend read_gates [$inst getName] [list $pin_x $bottom]
            lappend front $inst
        }

        # Follow the gates forward to the first registers
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach inst $front {
                if {[is_register $inst]} {
                    dict lappend read_registers [$inst getName] [list $pin_x $bottom]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend next [$load getInst] }
                    }
                }
            }
            set front [lsort -unique $next]
        }
    }
}
foreach name [dict keys $read_registers] {
    if {[dict exists $read_gates $name]} { dict unset read_gates $name }
}
puts "place: [dict size $read_gates] SRAM read-data gates and [dict size $read_registers] read-data registers"

# Give each cell its row and column below the macros
# A row holds the cells in pin order, each pushed right past its neighbour.
proc row_below {x y depth} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y && [$box xMin] <= $x && $x < [$box xMax]} { lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]] }
    }
    return [lindex [lsort -integer -decreasing -index 0 $rows] $depth]
}
set site [expr {round(0.48 * $dbu)}]
set read_cells {}
foreach {cells depth} [list $read_gates 0 $read_registers 1] {
    set rows {}
    dict for {name pins} $cells {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins]))}]
        set bottom [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
        dict lappend rows [row_below $x $bottom $depth] [list $x $name]
    }
    dict for {row members} $rows {
        lassign $row row_y row_left row_right orient
        set edge $row_left
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x name
            set inst [$block findInst $name]
            set width [[$inst getMaster] getWidth]
            set x [expr {max($edge, $row_left + (($x - $width / 2 - $row_left) / $site) * $site)}]
            if {$x + $width > $row_right} { error "place: $name does not fit in the row at [expr {$row_y / double($dbu)}] um" }
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend read_cells $inst
            set edge [expr {$x + $width}]
        }
    }
}

# Place once without pins, then put the pins back at their release 1.1 places
global_placement -skip_io -density 0.62
source flow/pins.tcl

# Stitch the scan chains from this placement
source flow/scan_chains.tcl

# Give every constant input its own tie cell beside it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Buffer every signal port
# Placement, repair and the clock tree then see the buffers that sign-off
# asks for at each switching port. Clock ports are left to the tree.
buffer_ports -inputs -outputs

# Place for timing at the slow corner
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
foreach inst $read_cells { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
report_worst_slack -max

# Repair slew, capacitance and fanout to the kit's limit of 8
repair_design -max_wire_length 500
report_worst_slack -max

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of cells added since the power grid
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place
