# Spare groups of the compact derivative on a later database
# SPARE_REPORT=taps, on the clock tree's database: the nearest clock leaf with room for another load, for each group
# and clock. SPARE_REPORT=masters, on the routed ECO stage's database: whether the group's clock buffer and delay cell,
# settings of the level, are still the tree's leaf buffer and the delay cell that hold repair used most.

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/eco2_spares.tcl
set report [setting SPARE_REPORT taps]
set database [setting SPARE_DATABASE {}]
set groups_file [setting SPARE_GROUPS build/compact/spares/reports/groups.txt]
set output [setting SPARE_OUTPUT {}]
if {$database eq "" || $output eq ""} { error "spare_report: SPARE_DATABASE and SPARE_OUTPUT are required" }
read_db $database
file mkdir [file dirname $output]

switch -- $report {
    taps {
        # Group centres as the spare stage reported them
        set centres {}
        set channel [open $groups_file]
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string match #* $line]} continue
            if {[llength $line] != 8} { error "spare_report: unparsed line of $groups_file: $line" }
            lassign $line index name tx ty cx cy cells spread
            lappend centres [list $name [list $cx $cy]]
        }
        close $channel
        if {![llength $centres]} { error "spare_report: no group in $groups_file" }
        spare_report_clock_taps $centres $output
        puts "spare_report: clock leaves of [llength $centres] groups in $output"
    }
    masters {
        # Count the delay cells of hold repair alone, since the groups' own delay cells are of the named master
        proc spare_delay_cell {} {
            global tech_hold_cells
            set counts {}
            foreach inst [[ord::get_db_block] getInsts] {
                set master [[$inst getMaster] getName]
                if {[string match spare_* [$inst getName]]} continue
                if {$master in $tech_hold_cells && [string match sg13g2_dlygate* $master]} { dict incr counts $master }
            }
            if {![dict size $counts]} { error "spare_report: the layout holds no delay cell of the hold list outside the groups" }
            puts "spare_report: delay cells of the hold list outside the groups: $counts"
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
        set channel [open $output w]
        set status 0
        foreach {kind setting find} [list clock $spare_clock_master spare_leaf_buffer delay $spare_delay_master spare_delay_cell] {
            set used [$find]
            set same [expr {$used eq $setting ? "same" : "DIFFERENT"}]
            puts $channel "$kind setting $setting layout $used $same"
            puts "spare_report: $kind cell of the groups $setting, of the layout $used: $same"
        }
        close $channel
    }
    default { error "spare_report: SPARE_REPORT is taps or masters, not $report" }
}
