# Synthesis of baarn_rtt
yosys -import
package require json

set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [glob $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                     $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
              sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# List the RTL in design.json order unless a file list is given
set include_args {}
if {[info exists ::env(RTL_LIST)] && $::env(RTL_LIST) ne ""} {
    set handle [open $::env(RTL_LIST)]
    set files [split [string trim [read $handle]]]
    close $handle
} else {
    set handle [open design.json]
    set design [json::json2dict [read $handle]]
    close $handle
    set files [dict get $design files]
    foreach folder [dict get $design inc] { lappend include_args -I$folder }
}
if {![llength $files]} { error "synth: no RTL files listed" }
foreach file $files {
    if {![file exists $file]} { error "synth: missing RTL file $file" }
}
puts "synth: reading [llength $files] RTL files"

# Read kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs { read_liberty -lib $lib }

set slang_args [list -D SYNTHESIS --ignore-assertions --top baarn_rtt]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} { lappend slang_args -G LANES=$::env(LANES) }
read_slang {*}$slang_args {*}$include_args {*}$files
setattr -unset init
hierarchy -check -top baarn_rtt

# Run coarse and fine synthesis on the flat design
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top baarn_rtt -flatten -booth -extra-map $adders -run :fine
synth -top baarn_rtt -flatten -booth -extra-map $adders -noabc -run fine:check
opt_clean -purge

# Gate enabled registers, with the test enable on scan_en
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
set gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
foreach gate $gates {
    connect -port [lindex [split $gate /] end] SCE scan_en
}
puts "synth: [llength $gates] clock gates joined to scan_en"

# Name each register after its output wire before mapping
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS) -constr $constraints -script $::env(ABC_SCRIPT)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert -mapped

# Write the netlist and its statistics
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
