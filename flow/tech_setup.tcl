#!/usr/bin/env tclsh
# Technology set-up for IHP SG13G2

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "tech_setup: wrote $path"
}

if {![info exists env(FLOW_HOME)] || ![info exists env(PDK_ROOT)]} {
    fail "FLOW_HOME and PDK_ROOT must name the installed flow and kit"
}
set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/tech"}]
set platform [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
set tech_lef [file join $platform lef sg13g2_tech.lef]
set platform_config [file join $platform config.mk]
set kit_lef [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach path [list $liberty $tech_lef $platform_config $kit_lef] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Read the cells of the slow Liberty
puts "tech_setup: reading $liberty"
set cells [dict create]
set name ""
set depth 0
foreach line [split [read_text $liberty] "\n"] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell {kind logic functions {} pins {}}
    }
    if {$name ne ""} {
        set plain [expr {[dict get $cell kind] eq "logic"}]
        if {$plain && [regexp {^\s*ff\s*\(} $line]} { dict set cell kind flop }
        if {$plain && [regexp {^\s*latch\s*\(} $line]} { dict set cell kind latch }
        if {[regexp {clock_gating_integrated_cell\s*:\s*"([a-z_]+)"} $line -> style]} { dict set cell kind "gate_$style" }
        if {[regexp {^\s*test_cell\s*\(} $line]} { dict set cell scan 1 }
        if {[regexp {^\s*three_state\s*:} $line]} { dict set cell three_state 1 }
        if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} { dict lappend cell pins $pin }
        if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            dict lappend cell functions [list [lindex [dict get $cell pins] end] $function]
        }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 1 && $name ne ""} {
        dict set cells $name $cell
        set name ""
    }
}
puts "tech_setup: [dict size $cells] cells"

proc cells_where {script} {
    global cells
    set found {}
    dict for {name cell} $cells {
        if {[apply [list {name cell} $script] $name $cell]} { lappend found $name }
    }
    return [lsort -dictionary $found]
}

proc require {names what} {
    global cells
    if {![llength $names]} { fail "the kit has no $what" }
    foreach name $names {
        if {![dict exists $cells $name]} { fail "$name ($what) is not in the Liberty" }
    }
    return $names
}

# Read the platform's own don't-use list
if {![regexp {DONT_USE_CELLS\s*\+?=\s*\\\s*\n((?:[^\n]*\\\s*\n)*[^\n]*)} [read_text $platform_config] -> platform_text]} {
    fail "no DONT_USE_CELLS in $platform_config"
}
set platform_dont_use [regsub -all {\\} $platform_text {}]

# Cells barred in synthesis and layout
set dont_use {}
set reasons {}
proc bar {names reason} {
    global dont_use reasons
    foreach name $names {
        if {$name ni $dont_use} { lappend dont_use $name }
    }
    lappend reasons [list $reason $names]
}

# Keep the platform's bars (bus holder, gates, dfrbp_2) but for the gate with a test enable, which synthesis needs for its clock gates. Its Liberty still bars it from other use.
set kept_from_platform [lsearch -all -inline -not -exact $platform_dont_use sg13g2_slgcp_1]
bar [require $kept_from_platform "platform bar"] "barred by the flow platform"

# Bar latches, since the RTL holds none and the scan step places its lockup latches by name.
bar [require [cells_where {expr {[dict get $cell kind] eq "latch"}}] latches] "no latch in the design; lockup latches are placed by name"

# Bar three-state drivers, since no bus in the block is three-state.
bar [require [cells_where {dict exists $cell three_state}] "three-state cells"] "no three-state bus in the block"

# Gate the clock only with a test enable, so that no gate stops its registers during shift.
set clock_gates [require [cells_where {string match gate_*_precontrol [dict get $cell kind]}] "clock gate with test enable"]
bar [require [cells_where {expr {[string match gate_* [dict get $cell kind]] && ![string match *_precontrol [dict get $cell kind]]}}] "clock gate"] "clock gates without a test enable"

# Cells barred in synthesis alone
# Leave scan flops to the scan step, which swaps them in and stitches their chain pins.
set synthesis_dont_use [require [cells_where {dict exists $cell scan}] "scan flops"]

# Hold cells
# Repair hold with the delay cells, which give the most delay for their area, and the smallest buffer for small fixes. Synthesis must not use the delay cells as logic.
set hold_cells [require [concat [cells_where {string match sg13g2_dlygate* $name}] sg13g2_buf_1] "delay cells"]
foreach name [cells_where {string match sg13g2_dlygate* $name}] { lappend synthesis_dont_use $name }

# Clock-tree cells
# Build the tree from buffers and inverters of drive 2 to 16. Drive 1 is left out because a tree stage must drive a cluster of eight sinks (the kit's fanout limit) and its wire.
set clock_buffers [require [cells_where {regexp {^sg13g2_buf_(2|4|8|16)$} $name}] "clock buffers"]
set clock_inverters [require [cells_where {regexp {^sg13g2_inv_(2|4|8|16)$} $name}] "clock inverters"]

# Tie cells
# Take the kit's tie cells by their constant function.
set tie_high [require [cells_where {expr {{1} in [lmap pair [dict get $cell functions] {lindex $pair 1}]}}] "tie-high cell"]
set tie_low [require [cells_where {expr {{0} in [lmap pair [dict get $cell functions] {lindex $pair 1}]}}] "tie-low cell"]
set tie_high [list [lindex $tie_high 0] [lindex [lsearch -inline -index 1 [dict get $cells [lindex $tie_high 0] functions] 1] 0]]
set tie_low [list [lindex $tie_low 0] [lindex [lsearch -inline -index 1 [dict get $cells [lindex $tie_low 0] functions] 0] 0]]

# Check the chosen cells against the kit's own LEF
set kit_macros [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $kit_lef]]
set kit_macros [lmap {line name} $kit_macros { set name }]
foreach name [concat $clock_buffers $clock_inverters $hold_cells $clock_gates [lindex $tie_high 0] [lindex $tie_low 0]] {
    if {$name ni $kit_macros} { fail "$name has no layout in $kit_lef" }
}

# Read the routing layers of the technology LEF
puts "tech_setup: reading $tech_lef"
set layers {}
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
        set direction ""
        set pitch ""
        set offset 0.0
        continue
    }
    if {$layer eq ""} continue
    regexp {^\s*TYPE\s+(\S+)} $line -> type
    regexp {^\s*DIRECTION\s+(\S+)} $line -> direction
    regexp {^\s*PITCH\s+([0-9.]+)} $line -> pitch
    regexp {^\s*OFFSET\s+([0-9.]+)} $line -> offset
    if {[regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
        if {$type eq "ROUTING"} { lappend layers [list $layer $direction $pitch $offset] }
        set layer ""
    }
}
set layer_names [lmap layer $layers { lindex $layer 0 }]
if {$layer_names ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}} {
    fail "unexpected routing layers: $layer_names"
}

# Restrict the layers
# Route signals on Metal1 to Metal5. Metal1 holds the rails and all cell pins, so the routers start their tracks at Metal2 and reach Metal1 only for pin access.
set signal_layers {Metal2 Metal5}
# Strap the grid on Metal5 and TopMetal1 over the Metal1 rails. TopMetal2 is left to the chip.
set power_layers {Metal1 Metal5 TopMetal1}
set chip_layers {TopMetal2}

# Track pitches
# Lay tracks on Metal1 to Metal5 at the LEF pitch of each direction in both directions, so that they meet the cells' pin grid.
foreach layer [lrange $layers 0 4] {
    lassign $layer name direction pitch offset
    dict set pitches $direction $pitch
}

# Write the set-up
file mkdir $out_dir

proc lines {names} { return "[join $names \n]\n" }

write_file [file join $out_dir dont_use.txt] [lines $dont_use]
write_file [file join $out_dir synthesis_dont_use.txt] [lines $synthesis_dont_use]
write_file [file join $out_dir hold_cells.txt] [lines $hold_cells]
write_file [file join $out_dir clock_cells.txt] [lines [concat $clock_buffers $clock_inverters]]
write_file [file join $out_dir clock_gates.txt] [lines $clock_gates]
write_file [file join $out_dir tie_cells.txt] [lines [list $tie_high $tie_low]]

set tcl "# Generated from $liberty and $tech_lef\n"
foreach entry $reasons {
    append tcl "# [lindex $entry 0]: [lindex $entry 1]\n"
}
append tcl "set tech_dont_use {$dont_use}\n"
append tcl "# synthesis only: scan flops and delay cells\n"
append tcl "set tech_synthesis_dont_use {$synthesis_dont_use}\n"
append tcl "set tech_hold_cells {$hold_cells}\n"
append tcl "set tech_clock_buffers {$clock_buffers}\n"
append tcl "set tech_clock_inverters {$clock_inverters}\n"
append tcl "set tech_clock_gate {[lindex $clock_gates 0]}\n"
append tcl "set tech_tie_high {$tie_high}\n"
append tcl "set tech_tie_low {$tie_low}\n"
append tcl "set tech_signal_layers {$signal_layers}\n"
append tcl "set tech_power_layers {$power_layers}\n"
append tcl "set tech_chip_layers {$chip_layers}\n"
write_file [file join $out_dir tech.tcl] $tcl

set tracks ""
foreach layer $layers {
    lassign $layer name
    if {$name ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
    append tracks "make_tracks $name -x_offset 0.0 -x_pitch [dict get $pitches VERTICAL] -y_offset 0.0 -y_pitch [dict get $pitches HORIZONTAL]\n"
}
foreach layer $layers {
    lassign $layer name direction pitch offset
    if {$name ni {TopMetal1 TopMetal2}} continue
    append tracks "make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch\n"
}
write_file [file join $out_dir tracks.tcl] $tracks

set make "# Generated from $liberty and $tech_lef\n"
append make "DONT_USE_CELLS = $dont_use\n"
append make "CTS_BUF_LIST = $clock_buffers\n"
append make "HOLD_BUFFER_CELLS = $hold_cells\n"
append make "TIEHI_CELL_AND_PORT = $tie_high\n"
append make "TIELO_CELL_AND_PORT = $tie_low\n"
append make "MIN_ROUTING_LAYER = [lindex $signal_layers 0]\n"
append make "MAX_ROUTING_LAYER = [lindex $signal_layers 1]\n"
write_file [file join $out_dir tech.mk] $make
