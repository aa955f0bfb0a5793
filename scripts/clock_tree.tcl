# Clock sinks of the routed block at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl
set final_dir [setting FINAL_DIR build/final]
set corner [setting CLOCK_CORNER slow]
set output [setting CLOCK_SINKS build/checks/clock/sinks_$corner.txt]
file mkdir [file dirname $output]

# Read the final layout at one corner
read_db $final_dir/${design}.odb
read_liberty $cell_liberty($corner)
foreach master $sram_masters {
    read_liberty [sram_liberty $master $corner]
}
read_spef $final_dir/${design}.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Count the spare flops whose clock pin is on a tie cell, which are no sinks of clk
# A tie cell is told by its pins: one signal output and no signal input.
set tied_spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set directions {}
    foreach mterm [[[$driver getInst] getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { lappend directions [$mterm getIoType] }
    }
    if {$directions eq "OUTPUT"} { incr tied_spares }
}

# List every sink of clk with its latest arrival
# Latches are the scan lockups, which only shift uses.
set latches [lmap latch [all_registers -level_sensitive -cells] { get_full_name $latch }]
set channel [open $output w]
puts $channel "# corner $corner"
puts $channel "# spare flops with a tied clock $tied_spares"
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[get_full_name [$pin instance]] in $latches} continue
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    puts $channel [format "%.4f %s %s" [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
}
close $channel
puts "clock_tree: sinks of clk at $corner written to $output, $tied_spares spare flops with a tied clock left out"
