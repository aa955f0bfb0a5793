# Power recovery of jtp_low_power

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set cts_dir [setting CTS_DIR build/cts]
set recover_dir [setting RECOVER_DIR build/recover]
set reports $recover_dir/reports
file mkdir $reports

# Read the clock tree
read_db $cts_dir/${design}_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers

# Report the starting point
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area
report_cell_usage > $reports/cells_before.txt

# Give the slack above the floor to smaller cells
# The spare groups are dont_touch and keep their masters. The floor and its derivation are in the level's settings.
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_floor
detailed_placement
estimate_parasitics -placement
report_corners $reports

# Report shift and legalize
set_mode shift
read_constraints $shift_sdc
report_corners $reports/shift
check_placement -verbose
global_connect
check_supplies

# Save the smaller netlist
write_db $recover_dir/${design}_cts.odb
write_def $recover_dir/${design}_cts.def
write_verilog $recover_dir/${design}_cts.v
