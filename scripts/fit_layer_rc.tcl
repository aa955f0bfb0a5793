# Placement wire lengths for the layer RC fit

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set database $::env(FIT_DATABASE)
set output $::env(FIT_PLACEMENT_SPEF)

# Read the routed layout
read_db $database
read_timing

# Price every wire at 1 ohm and 1 fF per um
# The placement estimate's SPEF then gives each net's estimated length as its capacitance, and the resistance over
# that length as the vias that the estimate adds. Clock nets may be priced by layer rather than by set_wire_rc -clock,
# so the layers get the same values.
set unit_resistance 1e-3
set unit_capacitance 1e-3
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set_layer_rc -layer $layer -resistance $unit_resistance -capacitance $unit_capacitance
}
set_wire_rc -signal -resistance $unit_resistance -capacitance $unit_capacitance
set_wire_rc -clock -resistance $unit_resistance -capacitance $unit_capacitance

# Price the cuts as extraction does, from the technology LEF
set tech [ord::get_db_tech]
foreach cut {Via1 Via2 Via3 Via4 TopVia1} {
    set_layer_rc -via $cut -resistance [expr {[[$tech findLayer $cut] getResistance] * 1e-3}]
}

# Write the placement estimate
estimate_parasitics -placement -spef_file $output
puts "fit_layer_rc: placement lengths of $database written to $output"
