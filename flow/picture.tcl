# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set def_file [setting PICTURE_DEF $place_dir/${design}_placed.def]
set image [setting PICTURE doc/layout.png]
set width [setting PICTURE_WIDTH 800]

read_cells
read_def $def_file

# Show cells, macros and pins, without wires or tracks
set options {}
foreach {control value} {
    Layers/* false
    Tracks/* false
    Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $value]
}
save_image -width $width {*}$options $image
puts "picture: wrote $image from $def_file"
