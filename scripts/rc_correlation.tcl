# Global-route net capacitance for correlation

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set database $::env(RC_DATABASE)
set estimate_spef $::env(RC_ESTIMATE_SPEF)
set pin_caps $::env(RC_PIN_CAPS)
set layer_rc_file [setting RC_LAYER_RC $layer_rc_file]

# Estimate the wires from the global routes
read_db $database
read_timing
estimate_parasitics -global_routing -spef_file $estimate_spef

# Write each net's pin capacitance in pF
set channel [open $pin_caps w]
puts $channel "# $database"
foreach net [get_nets *] {
    puts $channel [format "%s\t%.6g" [get_full_name $net] [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e12}]]
}
close $channel
puts "rc_correlation: global-route estimate of $database with $layer_rc_file written to $estimate_spef,\
    pin capacitance to $pin_caps"
