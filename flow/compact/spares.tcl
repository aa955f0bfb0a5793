# Spare cell groups of the compact derivative, placed after detailed placement and before the clock tree
# The groups are release 1.2's: the same contents, grid, anchors and tie rule (flow/eco2_spares.tcl). The group's
# clock buffer and delay cell are settings of the level, since the layout has no clock tree and no hold repair yet.
# The function is unchanged: every input of a spare cell is tied low and every output is left open.

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/eco2_spares.tcl
set_thread_count $thread_count
set spare_dir [setting SPARE_DIR build/compact/spares]
set reports $spare_dir/reports
file mkdir $reports
foreach name {spare_clock_master spare_delay_master} {
    if {![info exists $name]} { error "spares: the level's settings name no $name" }
}

# The two masters that release 1.2's stage took from the finished layout
proc spare_leaf_buffer {} {
    global spare_clock_master tech_clock_buffers
    if {$spare_clock_master ni $tech_clock_buffers} { error "spares: $spare_clock_master is not a clock buffer of the flow" }
    puts "spares: the group's clock buffer is $spare_clock_master, a setting of the level"
    return $spare_clock_master
}
proc spare_delay_cell {} {
    global spare_delay_master tech_hold_cells
    if {$spare_delay_master ni $tech_hold_cells} { error "spares: $spare_delay_master is not a hold cell of the flow" }
    puts "spares: the group's delay cell is $spare_delay_master, a setting of the level"
    return $spare_delay_master
}

# Read the placement
read_db $place_dir/${design}_placed.odb
read_timing
read_constraints $func_sdc
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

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
puts "spares: [llength $spare_cells] spare cells in [llength $groups] groups, $inputs inputs on $ties tie cells"
detailed_placement
check_placement -verbose

# Lock the spares where they landed, so that no later stage can move them
foreach inst $spare_cells {
    $inst setPlacementStatus LOCKED
}

# Report the groups and their reach
set centres [spare_report_groups $groups $reports/groups.txt]
lassign [spare_worst $samples $centres] worst worst_sample
puts [format "spares: worst distance from a row point to the centre of its nearest group %.1f um, at %.1f %.1f" \
    $worst {*}$worst_sample]
if {$worst > $spare_radius} { error "spares: a row point lies beyond $spare_radius um from every group" }
set worst_manhattan [spare_worst_manhattan $samples $centres]
puts [format "spares: worst distance along the axes from a row point to the centre of its nearest group %.1f um" $worst_manhattan]

# Connect the supplies while the spares may still be edited, check them, and only then mark the spares dont_touch
# global_connect skips dont_touch cells.
global_connect
set open [spare_open_supplies]
if {$open} { error "spares: $open supply pins of spare cells are not connected" }
check_supplies
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
puts "spares: supplies of [llength $spare_cells] spare cells connected and checked, spares locked and marked dont_touch"

# Report and save
set masters {}
foreach inst $spare_cells { dict incr masters [[$inst getMaster] getName] }
set channel [open $reports/changes.txt w]
dict for {master count} $masters { puts $channel "$master $count" }
puts $channel "[llength $spare_cells] cells added in [llength $groups] groups to $start_cells, [llength $spare_nets] tie nets added"
puts $channel [format "worst distance from a row point to the centre of its nearest group %.1f um, %.1f um along the axes" \
    $worst $worst_manhattan]
close $channel
puts "spares: [llength $spare_cells] cells added ($masters), [llength $spare_nets] nets added"
write_db $spare_dir/${design}_placed.odb
write_def $spare_dir/${design}_placed.def
write_verilog $spare_dir/${design}_placed.v
# Give the copy the time of its writing, because make compares it with the stage's stamp and a copy keeps the date of
# the placement's file
file copy -force $place_dir/chains.txt $spare_dir/chains.txt
file mtime $spare_dir/chains.txt [clock seconds]
