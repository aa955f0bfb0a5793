# Joint-transmission precoder, compact derivative, IHP SG13G2: limits from the specification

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

# Outline of the compact derivative: 1.4:1 at 65% starting utilization, about 3.40 mm2; the ceiling is 17.5% below
# the 4,153,255 um2 of releases 1.0 to 1.3 and leaves room for the rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 3425000
