# Placement of jtp

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
set_thread_count $thread_count
file mkdir $place_dir

# Read the floorplan
read_db $floorplan_dir/$design.odb
read_timing
read_constraints $func_sdc
set_routing_layers -signal $signal_layers

# Give every load of a tie cell its own tie cell
# One tie-high cell holds the reset pins of the flops without a reset and the SRAMs' tied inputs all over the die.
# Buffered as one net, as timing-driven placement does, it becomes a tree of inverters that runs round the macros
# and misses the slew limit.
set tie_separation 1.0
foreach tie [list $tech_tie_high $tech_tie_low] {
    repair_tie_fanout -separation $tie_separation [join $tie /]
}

# Spread the cells for the chain order
global_placement -density $place_density -skip_io

# Stitch the chains by location
scan_stitch $place_dir/chains.txt
check_constraints

# Place for timing with the chains in
global_placement -density $place_density -timing_driven -skip_initial_place
write_db $place_dir/${design}_global.odb
write_def $place_dir/${design}_global.def

# Check the global placement
check_constraints
global_connect
check_supplies -floorplanning
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] moved in placement"
    }
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies

# Save the placement
write_db $place_dir/${design}_placed.odb
write_def $place_dir/${design}_placed.def
write_verilog $place_dir/${design}_placed.v

# Report timing at the slow corner
estimate_parasitics -placement
set reports $place_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 > $reports/endpoints.txt
report_cell_usage > $reports/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
puts [format "placement: worst setup slack %.3f ns against a margin of %.2f ns, worst hold slack %.3f ns against %.2f ns" \
    [worst_slack -max] $place_setup_margin [worst_slack -min] $place_hold_margin]

# Estimate congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
report_wire_length -summary
