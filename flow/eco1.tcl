# Functional ECO of release 1.1 on the routed layout of release 1.0

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/eco1_edit.tcl
set_thread_count $thread_count
set start_db [setting ECO1_START build/final/jtp.odb]
set start_chains [setting ECO1_CHAINS build/place/chains.txt]
set new_netlist [setting ECO1_NETLIST build/eco1/synth/jtp.v]
set route_dir [setting ROUTE_DIR build/eco1/route]
set reports $route_dir/reports
file mkdir $reports

# Read the routed release
read_db $start_db
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Lock every cell of the release in place
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
}
puts "eco1: [llength $start_cells] cells of the release locked"

# Open the routing and take the fill out
global_route -start_incremental
remove_fillers

# Add the capture registers
set netlist_cells [eco_read_netlist $new_netlist]
set registers [eco_new_registers $netlist_cells]
puts "eco1: [llength $registers] registers of the new netlist are not in the layout"
set flops [eco_add_registers $netlist_cells $registers]

# Add the address decode and the read-data terms
set terms [eco_add_read_terms $flops]

# Clock the new flops from the tree of their gate
eco_hang_flops $flops

# Place the new cells in free sites
detailed_placement
check_placement -verbose
eco_report_places $reports/cells.txt

# Stitch the new flops into the clk part of the chains and balance the lengths
set chains [eco_read_chains $start_chains]
set chains [eco_insert_flops $chains $flops]
set chains [eco_balance_chains $chains]
eco_stitch $chains $start_chains $route_dir/chains.txt $reports/chains.txt

# Mark the cells of the release dont_touch
# Later timing repair can then only add buffers and delay cells. The mark comes after the edits, because a dont_touch
# cell's pins cannot be reconnected.
foreach inst $start_cells {
    $inst setDoNotTouch 1
}

# Route the changed nets
eco_destroy_wires
global_route -end_incremental
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_supplies
detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer [lindex $tech_signal_layers 0] \
    -top_routing_layer [lindex $tech_signal_layers end] \
    -verbose 1
check_antennas -report_file $reports/antenna.rpt

# Save the routed ECO
eco_report_changes $reports/changes.txt
write_db $route_dir/${design}_routed.odb
write_def $route_dir/${design}_routed.def
report_wire_length -summary
