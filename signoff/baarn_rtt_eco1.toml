# Baarn-RTT 1.1 sign-off configuration: the replica table ECO on release 1.0

include = "signoff/baarn_rtt_eco1.limits.toml"

# The patched copy's design file, written by make eco1-copy, names the
# patched RTL, bench and cases
design = "build/eco1/design.json"

# The ECO's output folder; its synthesized netlist is the patched RTL's
[vars]
flow = "build/eco1/flow"

[files]
synth = "build/eco1/build/flow/synth.v"
odb = "$flow/eco1.odb"
gds = "$flow/eco1.gds"

# The ECO starts from release 1.0's ECO'd database and replaces only the
# replica word register's next-state cone
[frozen]
start = "build/flow/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on the routed release 1.0 layout keeps its ports, pins, pin order, outline and clock tree"

# The kit's extra DRC rules take over an hour on this die; a release leaves
# them out above 10,000 cells too
[decks]
extra_rules = false

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which no cell meets, so the kit's own views are named
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis, and functional mode holds scan_en and scan_mode low"

# Lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch between the clk_core and clk_reg parts of scan chain 7, transparent while clk_core is low"

# Register port handshake; flattening names these registers after the nets
# that join u_reg_port and u_regs
[[crossing]]
scheme = "synchroniser"
from = ["req_level", "ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each taken by two flops of the other clock"

[[crossing]]
scheme = "qualified"
from = ["held_we", "held_addr", "coarse_wdata"]
reason = "write enable, address and write data held in clk_reg from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["read_hold"]
to = ["reg_rdata"]
reason = "read data held in clk_core from before the acknowledge level rises until the next request"

# Core-in-reset flag
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reg_port.u_core_sync*"]
reason = "rst_core_n taken as data by two clk_reg flops, so the flag asserts and releases synchronously"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets static while it shifts"
