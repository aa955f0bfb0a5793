# Sign-off configuration of the metal-only fix trial on release 1.2 of the jtp block
# The design and synthesis netlist are release 1.1's, since neither the spare cells nor the trial's buffer change the
# function.
include = "signoff/jtp.limits.toml"
name = "jtp_metal_fix_trial"
design = "eco/design.json"

[vars]
trial = "build/metal_fix_trial"

[files]
synth = "build/eco1/synth/jtp.v"
def = "$trial/final/jtp.def"
gds = "$trial/final/jtp.gds"

# Release 1.2's layout, whose cells and fill the fix keeps in place
[frozen]
start = "build/eco2/final/jtp.def"
keep = ["base_layers"]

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
reason = "register request, a level held until the acknowledge returns, into u_regs.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
modes = ["func"]
reason = "register acknowledge, a level held until the request falls, into u_regport.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_addr", "u_regport.request_wdata"]
modes = ["func"]
reason = "held stable while the request is high, and the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata"]
modes = ["func"]
reason = "held stable while the acknowledge is high, and the port captures it on the synchronized acknowledge"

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
