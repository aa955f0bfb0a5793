# Pins of release 2.0 on the low-power level

source [file join [file dirname [info script]] .. settings.tcl]
set pins_dir [setting PINS_DIR build/low_power/pins]
set shapes_file [setting PIN_SHAPES flow/low_power/pin_shapes.txt]
file mkdir $pins_dir

# Read the floorplan
read_cells
read_db $floorplan_dir/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read release 2.0's shapes
set shapes {}
set channel [open $shapes_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 6} { error "pins: unparsed line of $shapes_file: $line" }
    dict set shapes [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Give every signal pin release 2.0's shape
# The pin placer spaces the pins by the netlist's own placement, so the level's floorplan moves them even on the same
# die. Each pin keeps its one shape, on release 2.0's layer and place.
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} { error "pins: $name has no shape in $shapes_file" }
    lassign [dict get $shapes $name] layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pins: no layer $layer_name for $name" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pins: $name has [llength $bpins] pins" }
    set bpin [lindex $bpins 0]
    foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    dict unset shapes $name
    incr placed
}
if {[dict size $shapes] > 0} { error "pins: [dict size $shapes] pins of $shapes_file are not in the design, such as [lindex [dict keys $shapes] 0]" }
puts "pins: $placed signal pins on release 2.0's shapes"

# Save the floorplan with its pins
write_db $pins_dir/$design.odb
write_def $pins_dir/$design.def
write_verilog $pins_dir/$design.v
