# Settings of the level jtp_compact, the compact derivative of release 2.0
# Sourced right after flow/settings.tcl, whose values they replace for this level alone, by flow/level_stage.tcl.
# Releases 1.0 to 1.3 never read this file.

# Floorplan
# 65% starting utilization, counted as the specification counts it: the seven macros and the synthesized cells, with
# every flop at the area of its scan twin. The outline stays 1.4:1 with the core 10 um inside the die.
set target_utilization 0.65
# Give the response channel this share of the east column's free height, and the factor band the rest.
set resp_channel_share [expr {340.0 / (340.0 + 265.0)}]

# Layer RC table of the level
set layer_rc_file $flow_dir/layer_rc.tcl

# Spare groups, placed after detailed placement and before the clock tree
# Neither a clock tree nor hold repair exists yet, so the group's clock buffer and delay cell are named here: those
# of release 1.2's groups. The spare report of the routed layout says whether they are still the tree's leaf buffer
# and the delay cell that hold repair used most.
set spare_clock_master sg13g2_buf_2
set spare_delay_master sg13g2_dlygate4sd3_1
