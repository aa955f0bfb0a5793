# Joint-transmission precoder, low-power release of the compact derivative, IHP SG13G2: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; this ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Functional ports
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Test ports, and every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one slot in at most 96,000/lanes cycles, and inside the 69,120-cycle slot
[[goal]]
figure = "slot_lane_cycles"
value = "bench_slot_cycles * bench_lanes"
max = 96000

[[goal]]
figure = "bench_slot_cycles"
max = 69120

# Outline of the compact derivative, held: release 2.0's die of 2181.44 x 1558.46 um, 3,399,687 um2
[[goal]]
figure = "die_area_um2"
min = 3399000
max = 3400400

# Power on the sustained workload at the typical corner: at most 18.0 mW, 10% below release 2.0's 19.98 mW
[[goal]]
figure = "power_mw"
max = 18.0

# Over the whole workload run: an idle span, four slots of load to the last slot strobe at about 2.704 ms, and the last
# slot on air, about 3.38 ms in all; a window that left out the idle span or the last slot would fall below this floor
[[goal]]
figure = "workload_ns"
min = 3250000

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
