# Registers of a functional ECO
yosys -import

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set old_netlist $::env(ECO_OLD_NETLIST)
set new_netlist $::env(ECO_NEW_NETLIST)
set eco_out $::env(ECO_OUT)
set work $eco_out/work
file mkdir $eco_out $work
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [glob $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                     $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
foreach path [list $old_netlist $new_netlist $cell_lib] {
    if {![file exists $path]} { error "eco_registers: missing $path" }
}

# Sort the kit cells by kind
# Registers and latches are the cells that read_liberty models with a
# flip-flop or latch, clock gates the cells with a GCLK pin. Every one of
# them stays a black box, so that the compare cuts the design there.
design -reset
read_liberty -ignore_miss_func $cell_lib
set sequential_masters {}
foreach item [tee -q -s result.string select -list t:\$_*FF* t:\$_*DLATCH* %u] {
    lappend sequential_masters [lindex [split $item /] 0]
}
set sequential_masters [lsort -unique $sequential_masters]
design -reset
read_liberty -lib $cell_lib
foreach lib $macro_libs { read_liberty -lib $lib }
set gate_masters {}
foreach item [tee -q -s result.string select -list =sg13g2_*/w:GCLK] {
    lappend gate_masters [lindex [split $item /] 0]
}
set macro_masters [tee -q -s result.string select -list =RM_*]
set output_pins {}
foreach item [tee -q -s result.string select -list =*/o:*] {
    dict set output_pins $item 1
}
set tie_values {sg13g2_tiehi 1 sg13g2_tielo 0}
if {![llength $sequential_masters] || ![llength $gate_masters] || ![llength $macro_masters]} {
    error "eco_registers: no register, clock gate or memory cells in the libraries"
}
puts "eco_registers: [llength $sequential_masters] register cells, clock gates $gate_masters"

# Expand a connection into its bits, most significant first
proc expand_bits {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} { set text [string range $text 1 end-1] }
    set bits {}
    foreach item [split $text ,] {
        set item [string trim $item]
        if {$item eq ""} continue
        if {[string index $item 0] eq "\\"} {
            lappend bits [string range $item 1 end]
        } elseif {[regexp {^(\d+)'([bh])([0-9a-fA-F]+)$} $item -> width base digits]} {
            set value [expr {$base eq "h" ? "0x$digits" : "0b$digits"}]
            for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
                lappend bits "const:[expr {($value >> $bit) & 1}]"
            }
        } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]$} $item -> name high low]} {
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {1} {incr bit $step} {
                lappend bits "$name\[$bit\]"
                if {$bit == $low} break
            }
        } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$} $item]} {
            lappend bits $item
        } else {
            error "eco_registers: cannot read the connection $item"
        }
    }
    return $bits
}

# Read a mapped netlist into cells, pins, drivers and loads
# Each cell is {master {pin bit ...}}, where a bus pin's bits are named
# pin[index]. Each bit has one driver, {cell pin}, {port name} or {const value}.
proc read_netlist {path} {
    global output_pins
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all -line {//.*$} $text "" text
    set statements [split $text ";"]
    set cells {}
    set ports {}
    set drivers {}
    set loads {}
    set aliases {}
    set index 0
    set headers {}
    foreach statement $statements {
        set body [string trim $statement]
        if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $body -> direction range high low name]} {
            set bits [expr {$range eq "" ? [list $name] : [expand_bits "$name\[$high:$low\]"]}]
            foreach bit $bits {
                dict set ports $bit $direction
                if {$direction eq "input"} { dict set drivers $bit [list port $bit] }
                if {$direction eq "output"} { dict lappend loads $bit [list port $bit] }
            }
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $body -> left right]} {
            foreach target [expand_bits $left] source [expand_bits $right] {
                if {$target eq "" || $source eq ""} { error "eco_registers: uneven assign in $path" }
                dict set aliases $target $source
            }
        } elseif {[regexp {^(module|wire|endmodule)\M} $body] || $body eq ""} {
            # Skip declarations, which the cells and ports already give
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $body -> master name connections]} {
            if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
            if {[dict exists $cells $name]} { error "eco_registers: cell $name twice in $path" }
            set pins {}
            foreach {-> pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $connections] {
                set bits [expand_bits $connection]
                set braced [expr {[string index [string trim $connection] 0] eq "\{"}]
                set count [llength $bits]
                foreach bit $bits {
                    incr count -1
                    set pin_bit [expr {$braced ? "$pin\[$count\]" : $pin}]
                    dict set pins $pin_bit $bit
                    if {[dict exists $output_pins $master/$pin]} {
                        if {[dict exists $drivers $bit]} { error "eco_registers: $bit has two drivers in $path" }
                        dict set drivers $bit [list cell $name $pin_bit]
                    } else {
                        dict lappend loads $bit [list cell $name $pin_bit]
                    }
                }
            }
            dict set cells $name [list $master $pins]
            dict set headers $index [list $master $name]
        } else {
            error "eco_registers: cannot read [string range $body 0 80] in $path"
        }
        incr index
    }
    foreach {bit source} $aliases {
        if {[string match const:* $source]} {
            dict set drivers $bit [list const [string range $source 6 end]]
        } elseif {[dict exists $drivers $source]} {
            dict set drivers $bit [dict get $drivers $source]
        }
        foreach load [expr {[dict exists $loads $bit] ? [dict get $loads $bit] : {}}] {
            dict lappend loads $source $load
        }
    }
    return [dict create cells $cells ports $ports drivers $drivers loads $loads \
        statements $statements headers $headers aliases $aliases]
}

# Strip the cell type that Yosys appends to a register name
proc register_key {name} {
    regsub {\$_[A-Z]+_[A-Z0-9]*_$} $name "" key
    return $key
}

# Sort one netlist's cells into registers, clock gates, memories and the rest
proc classify {netlist label} {
    global sequential_masters gate_masters macro_masters
    set registers {}
    set gates {}
    set macros {}
    dict for {name cell} [dict get $netlist cells] {
        set master [lindex $cell 0]
        if {$master in $sequential_masters} {
            set key [register_key $name]
            if {[dict exists $registers $key]} {
                error "eco_registers: $label has two registers named $key"
            }
            dict set registers $key $name
        } elseif {$master in $gate_masters} {
            lappend gates $name
        } elseif {$master in $macro_masters} {
            lappend macros $name
        }
    }

    # Name each clock gate after the registers under it
    # Yosys numbers the gates afresh in every run, so only the registers they
    # clock, directly or through further gates, tell which gate of one netlist
    # is which of the other. The level tells a gate from one that feeds it alone.
    set gate_loads {}
    set clocked {}
    foreach gate $gates {
        set output [dict get [lindex [dict get $netlist cells $gate] 1] GCLK]
        set members {}
        foreach load [expr {[dict exists $netlist loads $output] ? [dict get $netlist loads $output] : {}}] {
            lassign $load kind cell pin
            set master [expr {$kind eq "cell" ? [lindex [dict get $netlist cells $cell] 0] : ""}]
            if {$kind ne "cell" || $pin ne "CLK" || ($master ni $sequential_masters && $master ni $gate_masters)} {
                error "eco_registers: clock gate $gate of $label drives $load, not a clock pin"
            }
            lappend members $cell
            dict set clocked $cell $gate
        }
        if {![llength $members]} { error "eco_registers: clock gate $gate of $label clocks nothing" }
        dict set gate_loads $gate $members
    }
    set gate_keys {}
    foreach gate $gates {
        set level 0
        for {set parent $gate} {[dict exists $clocked $parent]} {set parent [dict get $clocked $parent]} { incr level }
        set under {}
        set pending [list $gate]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach cell [dict get $gate_loads $current] {
                if {[dict exists $gate_loads $cell]} { lappend pending $cell } else { lappend under [register_key $cell] }
            }
        }
        set key "clock_gate.$level.[lindex [lsort $under] 0]"
        if {[dict exists $gate_keys $key]} { error "eco_registers: two clock gates of $label are named $key" }
        dict set gate_keys $key [list $gate [lsort $under]]
    }

    # Check that every other register is clocked from a port
    dict for {key name} $registers {
        if {[dict exists $clocked $name]} continue
        set clock [dict get [lindex [dict get $netlist cells $name] 1] CLK]
        set driver [dict get $netlist drivers $clock]
        if {[lindex $driver 0] ne "port"} {
            error "eco_registers: register $name of $label is clocked by $driver, neither a clock gate nor a port"
        }
    }
    return [dict create registers $registers gates $gate_keys macros [lsort $macros]]
}

# Write a netlist with registers and clock gates under names that both share
# A register cannot take the bare name of its output wire, which Verilog
# would read as the same object.
proc write_normalized {netlist sorted path} {
    set names {}
    dict for {key name} [dict get $sorted registers] { dict set names $name "register.$key" }
    dict for {key gate} [dict get $sorted gates] { dict set names [lindex $gate 0] $key }
    set statements [dict get $netlist statements]
    dict for {index header} [dict get $netlist headers] {
        lassign $header master name
        if {![dict exists $names $name]} continue
        set statement [lindex $statements $index]
        set open [string first ( $statement]
        set statements [lreplace $statements $index $index "\n  $master \\[dict get $names $name] [string range $statement $open end]"]
    }
    set handle [open $path w]
    puts -nonewline $handle [join $statements ";"]
    close $handle
}

# Read both netlists and match their registers, gates and memories
set old [read_netlist $old_netlist]
set new [read_netlist $new_netlist]
set old_sorted [classify $old "release 1.0"]
set new_sorted [classify $new "the patched netlist"]
puts "eco_registers: [dict size [dict get $old_sorted registers]] registers and [dict size [dict get $old_sorted gates]] clock gates in $old_netlist"
puts "eco_registers: [dict size [dict get $new_sorted registers]] registers and [dict size [dict get $new_sorted gates]] clock gates in $new_netlist"
foreach {kind what} {registers registers gates "clock gates"} {
    set old_keys [lsort [dict keys [dict get $old_sorted $kind]]]
    set new_keys [lsort [dict keys [dict get $new_sorted $kind]]]
    if {$old_keys ne $new_keys} {
        set only_old [lmap key $old_keys { expr {$key in $new_keys ? [continue] : $key} }]
        set only_new [lmap key $new_keys { expr {$key in $old_keys ? [continue] : $key} }]
        error "eco_registers: $what differ, only in release 1.0: [lrange $only_old 0 9], only patched: [lrange $only_new 0 9]"
    }
}
dict for {key gate} [dict get $old_sorted gates] {
    if {[lindex $gate 1] ne [lindex [dict get $new_sorted gates $key] 1]} {
        error "eco_registers: clock gate $key clocks other registers in the patched netlist"
    }
}
if {[dict get $old_sorted macros] ne [dict get $new_sorted macros]} {
    error "eco_registers: the memories differ"
}
if {[lsort [dict keys [dict get $old ports]]] ne [lsort [dict keys [dict get $new ports]]]} {
    error "eco_registers: the ports differ"
}

# Build the compare view of one netlist
# Registers, clock gates and memories are everted, so each of their input
# pins becomes an output of the view, named cell.pin, and each output pin an
# input. Internal names are hidden, so that the compare matches nothing but
# those points.
proc compare_view {netlist sorted label} {
    global cell_lib macro_libs sequential_masters gate_masters macro_masters work
    write_normalized $netlist $sorted $work/$label.v
    design -reset
    foreach lib $macro_libs { read_liberty -lib $lib }
    read_liberty -ignore_miss_func $cell_lib
    read_liberty -lib -nooverwrite $cell_lib
    foreach master $sequential_masters { blackbox $master }
    read_verilog $work/$label.v
    hierarchy -top baarn_rtt
    flatten -noscopeinfo
    yosys rename -hide baarn_rtt/w:*
    set boxes [lmap master [concat $sequential_masters $gate_masters $macro_masters] { string cat baarn_rtt/t:$master }]
    expose -evert {*}$boxes {*}[lrepeat [expr {[llength $boxes] - 1}] %u]
    yosys rename baarn_rtt $label
    hierarchy -top $label -purge_lib
    opt_clean -purge
    design -save $label
}
compare_view $old $old_sorted gold
compare_view $new $new_sorted gate
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
splitnets -ports gold gate
set points {}
foreach kind {i o} {
    set gold_ports [lsort [lmap port [tee -q -s result.string select -list gold/$kind:*] { string range $port 5 end }]]
    set gate_ports [lsort [lmap port [tee -q -s result.string select -list gate/$kind:*] { string range $port 5 end }]]
    if {$gold_ports ne $gate_ports} { error "eco_registers: the compare views have different points" }
    dict set points $kind $gold_ports
}
puts "eco_registers: [llength [dict get $points o]] compare points on [llength [dict get $points i]] cut points"

# Write a miter with one output for each compare point
set handle [open $work/miter.v w]
set outputs [dict get $points o]
puts $handle "module miter ([join [concat [lmap port [dict get $points i] { string cat "\\$port " }] \
    [lmap index [lsearch -all $outputs *] { string cat "differ_$index" }]] {, }]);"
foreach port [dict get $points i] { puts $handle "  input \\$port ;" }
foreach port $outputs index [lsearch -all $outputs *] {
    puts $handle "  output differ_$index;"
    puts $handle "  wire \\gold_out.$port ;"
    puts $handle "  wire \\gate_out.$port ;"
    puts $handle "  assign differ_$index = \\gold_out.$port ^ \\gate_out.$port ;"
}
foreach side {gold gate} {
    set connections [concat [lmap port [dict get $points i] { string cat ".\\$port (\\$port )" }] \
        [lmap port $outputs { string cat ".\\$port (\\${side}_out.$port )" }]]
    puts $handle "  $side $side ([join $connections {, }]);"
}
puts $handle "endmodule"
close $handle
read_verilog $work/miter.v
hierarchy -top miter
flatten -noscopeinfo
opt_clean -purge
techmap
aigmap
opt_clean -purge
write_aiger -map $work/miter.map $work/miter.aig

# Prove the miter outputs zero or find them a counterexample
# SAT sweeping settles nearly every point. SAT on each output left then
# either proves it zero, which replaces it by a constant, or finds a
# counterexample, so an output that is still not constant differs. An
# undecided call fails the script.
set abc_log [exec yosys-abc -c "&r $work/miter.aig; &fraig -x; &ps; &sat -a -z -C 1000000 -v; &w $work/swept.aig" 2>@1]
set handle [open $work/abc.log w]
puts $handle $abc_log
close $handle
if {![regexp {Sat\s+calls\s+(\d+)} $abc_log -> sat_calls] || ![regexp {Unsat calls\s+(\d+)} $abc_log -> unsat_calls] ||
    ![regexp {Undef calls\s+(\d+)} $abc_log -> undef_calls]} {
    error "eco_registers: cannot read the SAT statistics in $work/abc.log"
}
if {$undef_calls} { error "eco_registers: $undef_calls proofs are undecided, see $work/abc.log" }
set handle [open $work/swept.aig rb]
set header [gets $handle]
if {![regexp {^aig (\d+) (\d+) (\d+) (\d+) (\d+)$} $header -> max_index input_count latch_count output_count and_count]} {
    error "eco_registers: cannot read the header $header of the swept miter"
}
if {$output_count != [llength $outputs] || $latch_count} { error "eco_registers: the swept miter has $output_count outputs" }
set literals {}
for {set index 0} {$index < $output_count} {incr index} {
    lappend literals [gets $handle]
}
close $handle
set handle [open $work/miter.map]
set differ {}
set mapped 0
foreach line [split [read $handle] "\n"] {
    if {![regexp {^output (\d+) 0 differ_(\d+)$} $line -> aig_index index]} continue
    incr mapped
    if {[lindex $literals $aig_index] != 0} { lappend differ [lindex $outputs $index] }
}
close $handle
if {$mapped != [llength $outputs]} { error "eco_registers: the miter map names $mapped of [llength $outputs] outputs" }
if {[llength $differ] != $sat_calls} { error "eco_registers: [llength $differ] outputs left against $sat_calls counterexamples" }
set differ [lsort $differ]
puts "eco_registers: [expr {[llength $outputs] - [llength $differ]}] points proven equal, $unsat_calls of them after sweeping"
puts "eco_registers: [llength $differ] points differ"

# Sort the differences
# Only a register's D input may change. A changed clock, reset, clock-gate
# enable, memory input or output port is beyond a cone replacement.
set changed {}
set others {}
foreach port $differ {
    if {[regexp {^register\.(.+)\.D$} $port -> key]} {
        dict set changed $key [dict get $old_sorted registers $key]
    } else {
        lappend others $port
    }
}
if {[llength $others]} {
    error "eco_registers: [llength $others] points other than register D inputs differ: [lrange $others 0 9]"
}
if {![dict size $changed]} { error "eco_registers: no register changes its next state" }
set correlator [lsearch -all -inline [dict keys $changed] u_correlator.*]
if {[llength $correlator]} { error "eco_registers: [llength $correlator] changed registers are in u_correlator, first [lindex $correlator 0]" }

# Trace a netlist back from some bits to registers, ports, ties, clock gates and memories
proc trace_cone {netlist bits label} {
    global sequential_masters gate_masters macro_masters tie_values output_pins
    set cells {}
    set sources {}
    set seen {}
    while {[llength $bits]} {
        set bits [lassign $bits bit]
        if {[dict exists $seen $bit]} continue
        dict set seen $bit 1
        if {![dict exists $netlist drivers $bit]} { error "eco_registers: $bit has no driver in $label" }
        set driver [dict get $netlist drivers $bit]
        switch [lindex $driver 0] {
            port { dict set sources $bit [list port [lindex $driver 1]]; continue }
            const { dict set sources $bit [list tie [lindex $driver 1]]; continue }
        }
        lassign $driver kind name pin
        lassign [dict get $netlist cells $name] master pins
        if {$master in $sequential_masters} {
            dict set sources $bit [list register $name $pin]
        } elseif {$master in $gate_masters} {
            dict set sources $bit [list gate $name $pin]
        } elseif {$master in $macro_masters} {
            dict set sources $bit [list macro $name $pin]
        } elseif {[dict exists $tie_values $master]} {
            dict set sources $bit [list tie [dict get $tie_values $master]]
        } else {
            dict set cells $name 1
            dict for {input net} $pins {
                if {![dict exists $output_pins $master/$input]} { lappend bits $net }
            }
        }
    }
    return [list $cells $sources]
}

# Check that no changed register reaches a clock-gate enable
foreach netlist [list $old $new] sorted [list $old_sorted $new_sorted] label {"release 1.0" "the patched netlist"} {
    set enables {}
    dict for {key gate} [dict get $sorted gates] {
        lappend enables [dict get [lindex [dict get $netlist cells [lindex $gate 0]] 1] GATE]
    }
    lassign [trace_cone $netlist $enables $label] cells sources
    dict for {bit source} $sources {
        if {[lindex $source 0] eq "register" && [dict exists $changed [register_key [lindex $source 1]]]} {
            error "eco_registers: changed register [lindex $source 1] feeds a clock-gate enable in $label"
        }
    }
}

# Extract the new cone
set outputs_of {}
set d_bits {}
dict for {key old_name} $changed {
    set new_name [dict get $new_sorted registers $key]
    set bit [dict get [lindex [dict get $new cells $new_name] 1] D]
    lappend d_bits $bit
    lappend outputs_of $bit $old_name
}
lassign [trace_cone $new $d_bits "the patched netlist"] cone_cells cone_sources
set new_names {}
dict for {key name} [dict get $new_sorted registers] { dict set new_names $name [dict get $old_sorted registers $key] }
dict for {name flag} $cone_cells {
    set outputs_of_cell [lmap {pin bit} [lindex [dict get $new cells $name] 1] { expr {[dict exists $new drivers $bit] && [lindex [dict get $new drivers $bit] 1] eq $name ? $bit : [continue]} }]
    foreach label [concat [list $name] $outputs_of_cell] {
        if {[string match u_correlator.* $label]} { error "eco_registers: new cone cell $name ($label) is in u_correlator" }
    }
}
dict for {bit source} $cone_sources {
    if {[lindex $source 0] eq "gate"} { error "eco_registers: the new cone reads clock gate [lindex $source 1]" }
}

# Write the cone as JSON for the layout and as Verilog for review
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set items {}
dict for {name flag} $cone_cells {
    lassign [dict get $new cells $name] master pins
    set pin_items [lmap {pin bit} $pins { string cat "[json_string $pin]: [json_string $bit]" }]
    lappend items "    {\"name\": [json_string $name], \"master\": [json_string $master], \"pins\": {[join $pin_items {, }]}}"
}
set input_items {}
dict for {bit source} $cone_sources {
    switch [lindex $source 0] {
        register {
            lappend input_items "    {\"net\": [json_string $bit], \"kind\": \"register\", \"instance\": [json_string [dict get $new_names [lindex $source 1]]], \"pin\": [json_string [lindex $source 2]]}"
        }
        macro {
            lappend input_items "    {\"net\": [json_string $bit], \"kind\": \"macro\", \"instance\": [json_string [lindex $source 1]], \"pin\": [json_string [lindex $source 2]]}"
        }
        port { lappend input_items "    {\"net\": [json_string $bit], \"kind\": \"port\", \"port\": [json_string [lindex $source 1]]}" }
        tie { lappend input_items "    {\"net\": [json_string $bit], \"kind\": \"tie\", \"value\": [lindex $source 1]}" }
    }
}
set output_items [lmap {bit register} $outputs_of { string cat "    {\"net\": [json_string $bit], \"register\": [json_string $register], \"pin\": \"D\"}" }]
set handle [open $eco_out/cone.json w]
puts $handle "{\n  \"registers\": \[[join [lmap name [dict values $changed] { json_string $name }] {, }]\],"
puts $handle "  \"inputs\": \[\n[join $input_items ",\n"]\n  \],"
puts $handle "  \"outputs\": \[\n[join $output_items ",\n"]\n  \],"
puts $handle "  \"cells\": \[\n[join $items ",\n"]\n  \]\n\}"
close $handle

set handle [open $eco_out/cone.v w]
set input_bits [dict keys $cone_sources]
set output_bits [lsort -unique [dict keys $outputs_of]]
set port_bits [lsort -unique [concat $input_bits $output_bits]]
puts $handle "// Next-state cone of the changed registers, from [file tail $new_netlist]"
puts $handle "module eco_cone ([join [lmap bit $port_bits { string cat "\\$bit " }] {, }]);"
dict for {bit source} $cone_sources {
    if {$bit in $output_bits} continue
    switch [lindex $source 0] {
        register { puts $handle "  // Q of [dict get $new_names [lindex $source 1]]" }
        macro { puts $handle "  // [lindex $source 2] of [lindex $source 1]" }
        port { puts $handle "  // port [lindex $source 1]" }
        tie { puts $handle "  // tied to [lindex $source 1]" }
    }
    puts $handle "  input \\$bit ;"
}
foreach bit $output_bits {
    puts $handle "  // D of [join [lmap {output register} $outputs_of { expr {$output eq $bit ? $register : [continue]} }] {, }]"
    puts $handle "  output \\$bit ;"
}
set wires {}
dict for {name flag} $cone_cells {
    foreach bit [dict values [lindex [dict get $new cells $name] 1]] {
        if {$bit ni $port_bits} { dict set wires $bit 1 }
    }
}
foreach bit [dict keys $wires] { puts $handle "  wire \\$bit ;" }
dict for {name flag} $cone_cells {
    lassign [dict get $new cells $name] master pins
    puts $handle "  $master \\$name  ([join [lmap {pin bit} $pins { string cat ".${pin}(\\$bit )" }] {, }]);"
}
puts $handle "endmodule"
close $handle

# Write the register list and the report
set handle [open $eco_out/registers.txt w]
foreach name [dict values $changed] { puts $handle $name }
close $handle
set kinds {}
dict for {bit source} $cone_sources { dict incr kinds [lindex $source 0] }
set handle [open $eco_out/report.txt w]
puts $handle "old_netlist $old_netlist"
puts $handle "new_netlist $new_netlist"
puts $handle "registers_compared [dict size [dict get $old_sorted registers]]"
puts $handle "clock_gates_compared [dict size [dict get $old_sorted gates]]"
puts $handle "compare_points [llength $outputs]"
puts $handle "proven_equal [expr {[llength $outputs] - [llength $differ]}]"
puts $handle "proven_different [llength $differ]"
puts $handle "changed_registers [dict size $changed]"
puts $handle "cone_cells [dict size $cone_cells]"
puts $handle "cone_inputs [dict size $cone_sources] ($kinds)"
puts $handle ""
puts $handle "# Registers are matched by name with the Yosys cell type suffix removed,"
puts $handle "# for example rep_wdata\[11\]\$_SDFF_PN0_ and rep_wdata\[11\]\$_DFF_P_ are one register."
puts $handle ""
puts $handle [format "%-40s %s" "register (release 1.0)" "register (patched)"]
dict for {key name} $changed {
    puts $handle [format "%-40s %s" $name [dict get $new_sorted registers $key]]
}
close $handle
puts "eco_registers: [dict size $changed] registers change, the new cone has [dict size $cone_cells] cells and [dict size $cone_sources] inputs"
puts "eco_registers: wrote $eco_out/registers.txt, $eco_out/cone.json, $eco_out/cone.v and $eco_out/report.txt"
