# Hand-off views of jtp

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set final_dir [setting FINAL_DIR build/final]
set corner [setting VIEW_CORNER slow]
set views_dir $final_dir/views
file mkdir $views_dir

# Read the final layout at one corner
# Each timing view is written in a session with one corner only, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
read_db $final_dir/${design}.odb
read_liberty $cell_liberty($corner)
foreach master $sram_masters {
    read_liberty [sram_liberty $master $corner]
}
read_spef $final_dir/${design}.spef

# Read the constraints without the port drivers
# The driving cell names the slow library, which would leak its delays into the fast view.
set channel [open $func_sdc]
set lines [split [read $channel] \n]
close $channel
set view_sdc $views_dir/${design}_${corner}_view.sdc
set channel [open $view_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the timing view
write_timing_model -library_name ${design}_${corner} $views_dir/${design}_${corner}.lib
puts "views: timing view $views_dir/${design}_${corner}.lib"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/${design}.lef
    file copy -force $final_dir/${design}.gds $views_dir/${design}.gds
    file copy -force $final_dir/${design}.v $views_dir/${design}.v
    file copy -force $final_dir/${design}.spef $views_dir/${design}.spef
    file copy -force constraints/jtp_func.sdc $views_dir/jtp_func.sdc
    file copy -force constraints/jtp_shift.sdc $views_dir/jtp_shift.sdc
    puts "views: abstract, layout, netlist, parasitics and constraints in $views_dir"
}
