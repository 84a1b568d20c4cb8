# Clock tree of baarn_rtt
source flow/setup.tcl

read_db $out/place.odb
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Build the trees of clk_core and clk_reg
# Leaves hold at most 8 sinks because the kit's fanout limit of 8 binds clock
# nets too. Buffers 200 um apart gave the least skew of 100 to 250 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
    -repair_clock_nets

# Split clock nets that drive more than 8 loads
# The builder can leave 16 on the root buffer of a gated branch. Every load
# of such a net gets one more buffer, so its branch stays balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
        insert_buffer -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] -buffer_cell sg13g2_buf_16 \
            -buffer_name clock_split -net_name clock_split_net -location [list $x $y]
    }
    puts "cts: split [$net getName] with [llength $loads] loads into $groups"
}

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min

# Delay the early leaves of clk_core
# The builder balances the gated branches only coarsely, and its leaves
# spread by more than 0.6 ns at the slow corner. Each round puts a buffer
# behind every leaf that drives only registers and starts more than 0.3 ns
# before the latest register, until none does. The limit stays well under
# 0.6 ns because extraction still differs from this estimate by about 0.1 ns
# from leaf to leaf. -balance_levels built the same tree and is not used.
set register_cells {}
foreach inst [all_registers -clock clk_core -edge_triggered] {
    dict set register_cells [[sta::sta_to_db_inst $inst] getName] 1
}
for {set round 1} {$round <= 5} {incr round} {
    sta::worst_slack_cmd max
    set leaves {}
    set leaf_nets {}
    set latest 0.0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set latest [expr {max($latest, [$path arrival])}]
        set net [get_nets -of_objects $pin]
        dict lappend leaves [get_full_name $net] [$path arrival]
        dict set leaf_nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
    set lifted 0
    dict for {name arrivals} $leaves {
        if {[tcl::mathfunc::min {*}$arrivals] >= $latest - 0.3e-9} continue

        # Skip a leaf that also feeds a buffer or clock gate of the tree
        set net [dict get $leaf_nets $name]
        set driver ""
        set branches 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {[dict exists $register_cells [[$iterm getInst] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { incr branches }
            }
        }
        if {$branches || $driver eq ""} continue

        # Name the new nets apart from the new buffers, since a netlist
        # cannot hold a wire and a cell of the same name.
        lassign [$driver getLocation] x y
        insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name clock_lift -net_name clock_lift_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr lifted
    }
    puts [format "cts: round %d, latest clk_core register at %.3f ns, %d leaves delayed" $round [expr {$latest * 1e9}] $lifted]
    if {!$lifted} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Repair slew and capacitance on nets to the moved and cloned clock gates
repair_design -max_wire_length 500
report_worst_slack -max

# Repair setup and hold at the slow and fast corners together
# The setup margin covers the 0.6 ns that global routes read worse than
# placement here, which repair at global route is too slow to make up.
repair_timing -setup_margin 0.3 -hold_margin 0.05 -repair_tns 100 -max_utilization 70
report_worst_slack -max
report_worst_slack -min
balance_result_stage 6.6 0.2 3.5
speed_result_stage 6.3
balance_result_stage 6.6 0.2 3.5
report_worst_slack -max
report_worst_slack -min

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "cts: setup %.3f ns and %.3f ns total at slow, hold %.3f ns at fast" [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
report_design_area
save_stage cts
