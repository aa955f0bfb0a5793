# Sign-off configuration of release 2.2 of the jtp block: release 2.1 with five faults mended, laid out again on
# release 2.0's die and abstract
include = "signoff/jtp_low_power.limits.toml"
name = "jtp_bugfix"
design = "eco/bugfix_design.json"

[vars]
release = "build/bugfix"
base = "build/low_power"

[files]
synth = "$release/synth/jtp.v"
def = "$release/final/jtp.def"
gds = "$release/final/jtp.gds"

# Release 2.2 replaces release 2.1 in the chip under the same abstract: same outline, pins and pin order
[frozen]
start = "$base/final/jtp.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.2 takes release 2.1's place in the chip without another floorplan"

[[mode]]
name = "func"
sdc = ["constraints/jtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer (u_core_reset, u_port_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
modes = ["func"]
reason = "register request, a level held until the acknowledge returns or reg_rst_n clears it, into u_regs.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
modes = ["func"]
reason = "register acknowledge, a level held until the request falls or rst_n clears it, into u_regport.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_addr", "u_regport.request_wdata"]
modes = ["func"]
reason = "loaded only as the request rises and never reset, so held stable while the core may capture them, through reg_rst_n too, and the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata"]
modes = ["func"]
reason = "loaded as the acknowledge rises and never reset, so held stable while the acknowledge is high, through rst_n too, and the port captures it on the synchronized acknowledge"

# Crossings, shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode hands both raw resets to the tester, which holds them still while it shifts"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the reg_clk tree to the clk tree"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words on byte addresses, so the two low address bits are not decoded"

# SRAM read buses
[[timing.macro_pin]]
name = ["u_*.gen_macro.u_macro/A_DOUT"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF that ends their own load tables, so the constraints set 0.064 pF on these pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# The kit's extra rules run on one core and take over an hour on a die of this size. A release leaves them out too.
[decks]
extra_rules = false


# Hand-off views of release 2.2, committed for the chip and rebuilt by make bugfix-views
[[rebuilt]]
committed = "views/release_2.2/*.lef"
built = "$release/final/views/*.lef"

[[rebuilt]]
committed = "views/release_2.2/*.lib"
built = "$release/final/views/*.lib"
