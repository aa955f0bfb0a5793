# Metal-only fix of jtp

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/metal_fix_edit.tcl
set_thread_count $thread_count
set start_db [setting METAL_FIX_START build/eco2/final/jtp.odb]
set edit_file [setting METAL_FIX_EDIT ""]
set fix_dir [setting METAL_FIX_DIR build/metal_fix]
set reports $fix_dir/reports
file mkdir $reports
if {$edit_file eq ""} { error "metal_fix: METAL_FIX_EDIT names no fix file" }
set started [clock milliseconds]

# Read the routed release and time it on extracted wires
read_db $start_db
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
extract_corners $fix_dir/parasitics/start

# Record every cell, fill included
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst isDoNotTouch]]
}
puts "metal_fix: [dict size $start_cells] cells recorded from $start_db"

# Write the start's routing, against which the router's take-up is measured
write_def $fix_dir/start.def

# Open the routing and make the edits
# The fill stays where it is, so the edits may only move pins between nets.
global_route -start_incremental
puts "metal_fix: edits from $edit_file"
source $edit_file
if {![dict size $fix_touched]} { error "metal_fix: the fix file touched no net" }

# Check that every used spare flop is clocked, reset and in a chain
foreach name $fix_spares {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    if {![sta::is_clock [sta::db_to_sta_pin [$inst findITerm CLK]]]} {
        error "metal_fix: the spare flop $name takes no clock"
    }
    foreach pin {RESET_B SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [string match spare_g*_low_* [$net getName]]} {
            error "metal_fix: $pin of the spare flop $name is still tied"
        }
    }
}

# Mark the cells dont_touch again
foreach name [concat $fix_spares [dict keys $fix_released]] {
    [$block findInst $name] setDoNotTouch 1
}
puts "metal_fix: [llength $fix_spares] spares used ($fix_spares), dont_touch set again on them and on\
    [dict size $fix_released] other cells"

# Take the wires off the touched nets
set destroyed 0
dict for {name value} $fix_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "metal_fix: [dict size $fix_touched] nets touched ([llength $fix_new_nets] new), wires of $destroyed taken off"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer [lindex $tech_signal_layers 0] \
    -top_routing_layer [lindex $tech_signal_layers end] \
    -verbose 1
set channel [open $reports/drc.rpt]
set rule_violations [regexp -all {violation type:} [read $channel]]
close $channel
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
puts "metal_fix: $rule_violations rule violations, $antenna_violations antenna violations"

# Compare every cell with the start
# The record holds dont_touch too, so a cell left without its mark counts as changed.
set changed {}
set now_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst isDoNotTouch]]
    dict set now_cells $name 1
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added: $now"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend changed "$name changed: [dict get $start_cells $name] to $now"
    }
}
foreach name [dict keys $start_cells] {
    if {![dict exists $now_cells $name]} { lappend changed "$name removed" }
}
set channel [open $reports/cells.txt w]
puts $channel [join $changed \n]
close $channel
puts "metal_fix: [dict size $now_cells] cells against [dict size $start_cells] at the start,\
    [llength $changed] added, removed or changed in master, place, orientation or dont_touch"

# Stop on any change of the base layers or of dont_touch
if {[llength $changed]} {
    puts [join [lrange $changed 0 19] \n]
    error "metal_fix: cells changed, see $reports/cells.txt"
}
if {$rule_violations || $antenna_violations} {
    error "metal_fix: violations remain, and a metal-only fix cannot add diodes or move cells to clear them"
}

# Save the fixed layout
# Write it before extraction, which drops the router's patches.
set channel [open $reports/changes.txt w]
puts $channel "spares used: $fix_spares"
puts $channel "cells released for the edit: [dict keys $fix_released]"
puts $channel "nets touched and routed again: [dict keys $fix_touched]"
puts $channel "nets added: $fix_new_nets"
close $channel
write_db $fix_dir/${design}_eco.odb
write_def $fix_dir/${design}_eco.def

# List every signal pin of the spares used, with its net
set channel [open $reports/spares_used.txt w]
puts $channel "# spare pin net, for every signal pin of every spare that the fix uses"
foreach name $fix_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        puts $channel "$name [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}
close $channel

# List the nets that the router took up beyond the touched ones
exec python3 scripts/rerouted_nets.py $fix_dir/start.def $fix_dir/${design}_eco.def --report $reports/rerouted.txt >@stdout
set channel [open $reports/rerouted.txt]
set taken_up {}
set touched_names [lmap name [dict keys $fix_touched] { string map {\\ ""} $name }]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name kind
    if {$name ne "" && [string map {\\ ""} $name] ni $touched_names} { lappend taken_up "$name $kind" }
}
close $channel
set channel [open $reports/taken_up.txt w]
puts $channel [join $taken_up \n]
close $channel
puts "metal_fix: [llength $taken_up] nets taken up by the router beyond the [dict size $fix_touched] touched ones"
foreach item $taken_up { puts "metal_fix: taken up: $item" }

# Time the touched nets on extracted wires, in the functional mode and in shift
# The session can move to shift only once, because the first other mode takes the place of the functional one.
extract_corners $fix_dir/parasitics/fixed
set negative {}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        set_mode shift
        read_constraints $shift_sdc
    }
    dict for {name value} $fix_touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set figures [fix_slacks $net]
        puts "metal_fix: $mode $name: [fix_format_slacks $figures]"
        dict for {check corners} $figures {
            dict for {corner slack} $corners {
                if {$slack ne "" && $slack < 0.0} { lappend negative "$mode $check $corner $name $slack" }
            }
        }
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
report_wire_length -summary
if {[llength $negative]} {
    puts [join $negative \n]
    error "metal_fix: [llength $negative] negative slacks on touched nets"
}
puts [format "metal_fix: done in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
