# Power recovery of jtp_low_power

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count
set cts_dir [setting CTS_DIR build/cts]
set recover_dir [setting RECOVER_DIR build/recover]
set reports $recover_dir/reports
file mkdir $reports

# Read the clock tree
read_db $cts_dir/${design}_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers

# Report the starting point
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area
report_cell_usage > $reports/cells_before.txt

# Buffer again every input that the tree's setup repair left without its port buffer
# The level's larger tree margin makes that repair remove buffers, and rst_n lost its port buffer in run 33. The
# constraints hold test_mode by case analysis in every mode, so the port buffers never had one for it.
set rebuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "test_mode" || [llength [$net getITerms]] == 0} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name port_input -net_name port_input
        lappend rebuffered [$bterm getName]
    }
}
puts "recover: port buffers added again on [llength $rebuffered] inputs: $rebuffered"
detailed_placement

# Give the slack above the floor to smaller cells
# The spare groups are dont_touch and keep their masters. The floor and its derivation are in the level's settings.
# Recovery removes buffers that it finds it can spare, and the port buffers must stay, so the port nets are held
# while it runs.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_floor
foreach net $port_nets {
    $net setDoNotTouch 0
}
puts "recover: [llength $port_nets] port nets held during recovery"
detailed_placement
estimate_parasitics -placement
report_corners $reports

# Report shift and legalize
set_mode shift
read_constraints $shift_sdc
report_corners $reports/shift
check_placement -verbose
global_connect
check_supplies

# Save the smaller netlist
write_db $recover_dir/${design}_cts.odb
write_def $recover_dir/${design}_cts.def
write_verilog $recover_dir/${design}_cts.v
