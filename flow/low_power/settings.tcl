# Settings of the level jtp_low_power, release 2.1
# Sourced right after flow/settings.tcl by flow/level_stage.tcl. Release 2.0's settings are read first, and each value
# below replaces one of them for this level alone.

source $flow_dir/compact/settings.tcl

# Floorplan
# Release 2.0's core, so that the die is release 2.0's (0.08, 1.34) to (2181.52, 1559.80) um whatever the level's
# synthesis adds or removes.
set fixed_core_size {2161.44 1538.46}

# Stage margins
# Each is the most by which the stage's estimate read better than the level's own extraction (run 30) over the worst
# 200 endpoints of either, rounded up to 10 ps. The intake's symbol write data set both the placement's and the
# tree's (u_intake.sym_wdata[16], 0.848 and 0.688 ns), and an SRAM capture register global routing's (0.043 ns).
set place_setup_margin 0.85
set cts_setup_margin 0.69
set route_setup_margin 0.05

# Power recovery after the clock tree
# Recovery reads the tree's estimate, so it stops at the tree's setup margin: a path recovered down to it still meets
# setup once extracted.
set recover_power_percent 100
set recover_setup_floor 0.70
