# Clock gate enables at the slow corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl
read_db $::env(GATE_DATABASE)
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner slow $::env(GATE_SLOW_SPEF)

# Report the setup slack of each gate's enable against the gate's own clock edge
# The gate sits ahead of its branch, so its clock edge leads every flop that it drives.
foreach pattern [split $::env(GATE_PATTERNS)] {
    foreach inst [get_cells $pattern] {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
        set path [find_timing_paths -to $pin -path_delay max -corner slow]
        puts [format "gate_enables: %s enable slack %.3f ns, slow corner" [get_full_name $inst] [get_property $path slack]]
    }
}
