# Pin order of the compact derivative

source [file join [file dirname [info script]] .. settings.tcl]
set pins_dir [setting PINS_DIR build/compact/pins]
set order_file [setting PIN_ORDER flow/compact/pin_order.txt]
file mkdir $pins_dir

# Read the floorplan
read_cells
read_db $floorplan_dir/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the released order
set order {}
set channel [open $order_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 2} { error "pins: unparsed line of $order_file: $line" }
    lassign $line edge name
    dict lappend order $edge $name
}
close $channel

# Find the slots that the floorplan gave each edge
# A slot is one pin's shape. Pins of one edge share a layer and a size, so the floorplan's shapes can be dealt out
# again in the released order, which keeps the floorplan's spacing and windows.
set slots {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pins: [$bterm getName] has [llength $bpins] pins" }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} { error "pins: [$bterm getName] has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend slots $edge [list $along [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep every slot clear of the macros' halos
# The pin placer may put a pin's centre on a window's edge, so that half its shape lies in a halo. Such a slot is
# moved inward by two tracks at a time, past any slot that it meets.
set halo [expr {round($macro_halo * $dbu)}]
set blocked {west {} east {} north {} south {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] <= [$core xMin]} { dict lappend blocked west [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]] }
    if {[$box xMax] >= [$core xMax]} { dict lappend blocked east [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]] }
    if {[$box yMax] >= [$core yMax]} { dict lappend blocked north [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]] }
}
set cleared 0
dict for {edge edge_slots} $slots {
    set vertical [expr {$edge in {west east}}]
    set step [expr {2 * round(($vertical ? 0.42 : 0.48) * $dbu)}]
    set taken [lmap slot $edge_slots { lindex $slot 0 }]
    set moved_slots {}
    foreach slot $edge_slots {
        lassign $slot along name layer x1 y1 x2 y2
        set low [expr {$vertical ? $y1 : $x1}]
        set high [expr {$vertical ? $y2 : $x2}]
        foreach span [dict get $blocked $edge] {
            lassign $span block_low block_high
            if {$high <= $block_low || $low >= $block_high} continue
            set shift [expr {$low < $block_low ? -$step : $step}]
            if {abs($low - $block_low) > abs($high - $block_high)} { set shift [expr {abs($shift)}] } else { set shift [expr {-abs($shift)}] }
            set offset 0
            while 1 {
                incr offset $shift
                set new_low [expr {$low + $offset}]
                set new_high [expr {$high + $offset}]
                set clear [expr {$new_high <= $block_low || $new_low >= $block_high}]
                if {$clear && [expr {$along + $offset}] ni $taken} break
                if {abs($offset) > 100 * $step} { error "pins: no free slot near pin $name on the $edge edge" }
            }
            puts [format "pins: %s slot of %s moved by %.2f um, out of a halo" $edge $name [expr {$offset / double($dbu)}]]
            set taken [lreplace $taken [lsearch $taken $along] [lsearch $taken $along] [expr {$along + $offset}]]
            set along [expr {$along + $offset}]
            if {$vertical} { incr y1 $offset; incr y2 $offset } else { incr x1 $offset; incr x2 $offset }
            incr cleared
            break
        }
        lappend moved_slots [list $along $name $layer $x1 $y1 $x2 $y2]
    }
    dict set slots $edge $moved_slots
}
puts "pins: $cleared slots moved out of a halo"

# Deal the shapes out in the released order
set moved 0
dict for {edge edge_slots} $slots {
    set edge_slots [lsort -integer -index 0 $edge_slots]
    set names [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
    set placed_names [lsort [lmap slot $edge_slots { lindex $slot 1 }]]
    if {$placed_names ne [lsort $names]} {
        error "pins: the $edge edge holds other pins than the released order names"
    }
    set sizes [lsort -unique [lmap slot $edge_slots { list [lindex $slot 2] [expr {[lindex $slot 5] - [lindex $slot 3]}] [expr {[lindex $slot 6] - [lindex $slot 4]}] }]]
    if {[llength $sizes] != 1} { error "pins: the $edge edge has pins of several layers or sizes: $sizes" }
    foreach slot $edge_slots name $names {
        lassign $slot along old layer x1 y1 x2 y2
        set bpin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        if {[$box xMin] == $x1 && [$box yMin] == $y1} continue
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
        incr moved
    }
    puts "pins: $edge edge, [llength $edge_slots] pins in the released order"
}
puts "pins: $moved pins moved to another slot of their edge"

# Report the scan pins
set scan {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend scan [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$bterm getName]]
    }
}
puts "pins: scan pins from west to east: [lmap pin [lsort -real -index 0 $scan] { format {%s %.2f} [lindex $pin 1] [lindex $pin 0] }]"

# Save the floorplan with its pins
write_db $pins_dir/$design.odb
write_def $pins_dir/$design.def
write_verilog $pins_dir/$design.v
