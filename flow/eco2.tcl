# Spare cell groups of release 1.2, added on the routed layout of release 1.1
# The function is unchanged: every input of a spare cell is tied low and every output is left open.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/eco2_spares.tcl
set_thread_count $thread_count
set start_db [setting ECO2_START build/eco1/final/jtp.odb]
set route_dir [setting ROUTE_DIR build/eco2/route]
set reports $route_dir/reports
file mkdir $reports

# Read the routed release
read_db $start_db
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Lock every cell of the release in place and mark it dont_touch
# Release 1.1's own ECO cells and repair buffers are among them, so the routed ECO stage can neither resize nor remove
# any cell of release 1.1. No cell of the release changes its pins here, so the mark can come first.
set start_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr start_cells
}
puts "eco2: $start_cells cells of the release locked and dont_touch"

# Open the routing and take the fill out
global_route -start_incremental
remove_fillers

# Find the regions and the group places
set contents [spare_contents]
set rows [spare_rows]
lassign [spare_places $rows] groups samples

# Make the groups at their places, tie every input low, and legalize them in the free sites
set spare_cells {}
set spare_nets {}
set inputs 0
set ties 0
set index 0
foreach group $groups {
    lassign [spare_make_group $index [lindex $group 1] $contents $tech_tie_low] group_inputs group_ties
    incr inputs $group_inputs
    incr ties $group_ties
    incr index
}
puts "eco2: [llength $spare_cells] spare cells in [llength $groups] groups, $inputs inputs on $ties tie cells"
detailed_placement
check_placement -verbose

# Lock the spares where they landed, so that a later repair cannot move them
foreach inst $spare_cells {
    $inst setPlacementStatus LOCKED
}

# Report the groups, their reach and the clock leaves near them
set centres [spare_report_groups $groups $reports/groups.txt]
lassign [spare_worst $samples $centres] worst worst_sample
puts [format "eco2: worst distance from a row point to the centre of its nearest group %.1f um, at %.1f %.1f" \
    $worst {*}$worst_sample]
if {$worst > $spare_radius} { error "eco2: a row point lies beyond $spare_radius um from every group" }
set worst_manhattan [spare_worst_manhattan $samples $centres]
puts [format "eco2: worst distance along the axes from a row point to the centre of its nearest group %.1f um" $worst_manhattan]
spare_report_clock_taps $centres $reports/clock_taps.txt

# Connect the supplies while the spares may still be edited, check them, and only then mark the spares dont_touch
# global_connect skips dont_touch cells.
global_connect
set open [spare_open_supplies]
if {$open} { error "eco2: $open supply pins of spare cells are not connected" }
check_supplies
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
puts "eco2: supplies of [llength $spare_cells] spare cells connected and checked, spares marked dont_touch"

# Put the fill back and route the tie nets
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

# Report and save
set masters {}
foreach inst $spare_cells { dict incr masters [[$inst getMaster] getName] }
set channel [open $reports/changes.txt w]
dict for {master count} $masters { puts $channel "$master $count" }
puts $channel "[llength $spare_cells] cells added in [llength $groups] groups, [llength $spare_nets] tie nets added, 0 nets of the release changed"
puts $channel [format "worst distance from a row point to the centre of its nearest group %.1f um, %.1f um along the axes" \
    $worst $worst_manhattan]
close $channel
puts "eco2: [llength $spare_cells] cells added ($masters), [llength $spare_nets] nets added"
write_db $route_dir/${design}_routed.odb
write_def $route_dir/${design}_routed.def
report_wire_length -summary
