# Spare cells of a layout database

source [file join [file dirname [info script]] .. flow settings.tcl]
set final_dir [setting FINAL_DIR build/final]
set output [setting SPARE_CELLS build/checks/spares/cells.txt]
file mkdir [file dirname $output]

# Read the layout
read_db $final_dir/${design}.odb

# List every spare cell with its master and dont_touch mark
# The DEF carries no dont_touch, so the floorplan check reads the marks from this list.
set channel [open $output w]
puts $channel "# database $final_dir/${design}.odb"
set count 0
set free 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set mark [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]
    puts $channel "$name [[$inst getMaster] getName] $mark"
    incr count
    if {$mark eq "free"} { incr free }
}
close $channel
puts "spare_cells: $count spare cells in $final_dir/${design}.odb, $free of them not dont_touch, listed in $output"
