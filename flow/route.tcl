# Detailed routing of jtp

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set route_dir [setting ROUTE_DIR build/route]
set reports $route_dir/reports
file mkdir $reports

# Read the global routes
read_db $route_dir/${design}_global.odb
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc

# Fill the rows
# Fill before routing, so the router sees every cell. Decap cells are left out, because their Metal1 breaks rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Route on the tracks
detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer [lindex $tech_signal_layers 0] \
    -top_routing_layer [lindex $tech_signal_layers end] \
    -verbose 1
check_antennas -report_file $reports/antenna.rpt

# Save the routed design
write_db $route_dir/${design}_routed.odb
write_def $route_dir/${design}_routed.def
report_wire_length -summary
