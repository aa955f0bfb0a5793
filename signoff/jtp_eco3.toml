# Sign-off configuration of release 1.3 of the jtp block: STATUS.LOST and INFO.REVISION made from release 1.2's spare
# cells in the metal and via layers alone
include = "signoff/jtp.limits.toml"
name = "jtp_eco3"
design = "eco/eco3_design.json"

[vars]
base = "build/eco2"
eco = "build/eco3"

[files]
synth = "$eco/synth/jtp.v"
def = "$eco/final/jtp.def"
gds = "$eco/final/jtp.gds"

# Release 1.2's routed layout, whose base layers the fix keeps
[frozen]
start = "$base/final/jtp.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# A metal-only fix may add, remove, move or resize no cell, fill included: it connects spare cells that release 1.2
# placed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Twice the 53 nets that the fix adds (24) or changes (29), which leaves room for the neighbours that the router takes
# up and routes again
[[goal]]
figure = "nets_rerouted"
max = 106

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

[power]
workload = "test=workload"

# The kit's extra rules run on one core and take over an hour on a die of this size. A release leaves them out too.
[decks]
extra_rules = false


# Hand-off views of release 1.3, committed for the chip and rebuilt by make eco3-views
[[rebuilt]]
committed = "views/release_1.3/*.lef"
built = "$eco/final/views/*.lef"

[[rebuilt]]
committed = "views/release_1.3/*.lib"
built = "$eco/final/views/*.lib"
