# Sign-off configuration of release 1.2 of the jtp block: release 1.1 with spare cell groups added by ECO
# The design, bench and synthesis netlist are release 1.1's, since the spare cells change no function.
include = "signoff/jtp.limits.toml"
name = "jtp_eco2"
design = "eco/design.json"

[vars]
release = "build/eco1"
eco = "build/eco2"

[files]
synth = "$release/synth/jtp.v"
def = "$eco/final/jtp.def"
gds = "$eco/final/jtp.gds"

# Release 1.1's routed layout, which the ECO keeps
[frozen]
start = "$release/final/jtp.def"
keep = ["pins", "pin_order", "outline", "placement"]

# No cell of release 1.1 may move, change its size or go; every one of them, release 1.1's own ECO cells and repair
# buffers included, is locked and dont_touch during the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Twice the 1,078 cells that the ECO adds (49 groups of 17 logic cells and 5 tie cells), which leaves room for the
# buffers and delay cells that the routed ECO stage may add
[[goal]]
figure = "cells_added"
max = 2156

# Twice the 245 nets that the ECO adds (the tie nets) and changes (none), which leaves room for the neighbours that the
# router takes up and routes again
[[goal]]
figure = "nets_rerouted"
max = 490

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


# Hand-off views of release 1.2, committed for the chip and rebuilt by make eco2-views
[[rebuilt]]
committed = "views/release_1.2/*.lef"
built = "$eco/final/views/*.lef"

[[rebuilt]]
committed = "views/release_1.2/*.lib"
built = "$eco/final/views/*.lib"
