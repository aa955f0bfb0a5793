# Endpoint slack for correlation

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count

# Read the layout and its parasitics
# Without a SPEF the wires are estimated as the named stage estimates them: placement with ideal clocks, the clock
# tree from placement with the tree propagated, global routing from the routes.
set database $::env(SLACK_DATABASE)
set stage [setting SLACK_STAGE route]
set slow_spef [setting SLACK_SLOW_SPEF ""]
set fast_spef [setting SLACK_FAST_SPEF ""]
set layer_rc_file [setting SLACK_LAYER_RC $layer_rc_file]
set output $::env(SLACK_OUTPUT)

read_db $database
read_corners
if {$slow_spef ne "" || $stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints $func_sdc

if {$slow_spef ne ""} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    set source "extracted, $slow_spef and $fast_spef"
} elseif {$stage eq "route"} {
    estimate_parasitics -global_routing
    set source "global-route estimate with $layer_rc_file"
} elseif {$stage in {place cts}} {
    estimate_parasitics -placement
    set source "$stage stage, placement estimate with $layer_rc_file"
} else {
    error "unknown stage $stage"
}

# Write setup at the slow corner and hold at the fast one
set channel [open $output w]
puts $channel "# $database, $source"
puts $channel "margin\tsetup\t[set ${stage}_setup_margin]"
puts $channel "margin\thold\t[set ${stage}_hold_margin]"
set counts {setup 0 hold 0}
foreach {check delay corner} {setup max slow hold min fast} {
    set ends [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {![string match "*$check" [$end check_role]]} continue
        set pin [get_full_name [[$end path] pin]]
        puts $channel [format "%s\t%s\t%.4f" $check $pin [expr {[$end slack] * 1e9}]]
        dict incr counts $check
    }
}
close $channel
puts "slack_correlation: [dict get $counts setup] setup and [dict get $counts hold] hold endpoints ($source) written to\
    $output"
