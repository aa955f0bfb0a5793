# Scan insertion by database edits

proc scan_block {} { ord::get_db_block }

proc scan_enable_net {} {
    global scan_enable_port
    set block [scan_block]
    set bterm [$block findBTerm $scan_enable_port]
    if {$bterm eq "NULL"} { error "no port $scan_enable_port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_enable_port]
        $bterm connect $net
    }
    return $net
}

proc scan_masters {} {
    global scan_twins
    lsort -unique [dict values $scan_twins]
}

# Net on an output pin, made if the pin has none
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [scan_block]
        set base "scan_net_[string map {/ _ . _ \[ _ \] _} [$inst getName]]_$pin"
        set name $base
        for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
            set name "${base}_$index"
        }
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc scan_swap {} {
    global scan_twins
    set block [scan_block]
    set db [ord::get_db]
    set enable [scan_enable_net]
    set scan_set [scan_masters]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in $scan_set} {
            [$inst findITerm SCE] connect $enable
            continue
        }
        if {![dict exists $scan_twins $name]} {
            # Stop on any other flop or latch, since every register must be on a chain.
            if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
                error "[$inst getName] ($name) has no scan twin"
            }
            continue
        }

        # Replace the flop by its twin under the same name
        set twin [$db findMaster [dict get $scan_twins $name]]
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped for their scan twins"
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inputs {}
        set clocks {}
        foreach term [[$driver getInst] getITerms] {
            if {![$term isInputSignal]} continue
            lappend inputs $term
            if {[[$term getMTerm] getName] eq "CLK"} { lappend clocks $term }
        }
        if {[llength $clocks] == 1} {
            set iterm [lindex $clocks 0]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
    }
    return ""
}

# First stage of a synchronizer: its D comes, through buffers, from another clock tree, a tie cell or a port
proc scan_first_stage {inst domain domains} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set source [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} break
        set net [[$source findITerm A] getNet]
    }
    if {[string match *tie* [[$source getMaster] getName]]} { return 1 }
    set source_name [$source getName]
    if {[dict exists $domains $source_name] && [dict get $domains $source_name] ne $domain} { return 1 }
    return 0
}

# Remove a net that drives nothing, with the buffers and tie cell behind it
proc scan_remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Snake through one half of a slab in bands of rows
proc scan_snake {flops downward band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor(($downward ? -$y : $y) / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc scan_stitch {chain_file} {
    global chain_count lockup_master tech_tie_high row_height
    set block [scan_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set scan_set [scan_masters]

    # Collect the flops with their places and clock trees
    set domains {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_set} continue
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "[$inst getName] has no clock" }
        dict set domains [$inst getName] $root
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root]
    }
    set total [llength $flops]
    if {$total < $chain_count} { error "only $total flops for $chain_count chains" }
    set sizes {}
    dict for {inst root} $domains { dict incr sizes $root }
    puts "scan: $total flops, by clock: $sizes"
    set main [lindex [lsort -integer -stride 2 -index 1 -decreasing $sizes] 0]

    # Split the flops into slabs of equal count from west to east
    set flops [lsort -real -index 1 $flops]
    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set slabs {}
    set start 0
    for {set slab 0} {$slab < $chain_count} {incr slab} {
        set size [expr {$base + ($slab < $extra ? 1 : 0)}]
        lappend slabs [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
    }

    # Give the westmost slab to the chain whose input pin lies furthest west
    set pins {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
            error "no scan ports for chain $chain"
        }
        lassign [$bterm getFirstPinLocation] found x y
        lappend pins [list $chain $x]
    }
    set chain_order [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]

    # Order each slab: down its west half, up its east half, one clock tree after another
    set band [expr {2.0 * $row_height}]
    set chains {}
    foreach chain $chain_order slab $slabs {
        set slab [lsort -real -index 1 $slab]
        set half [expr {[llength $slab] / 2}]
        set path [concat [scan_snake [lrange $slab 0 [expr {$half - 1}]] 1 $band] \
            [scan_snake [lrange $slab $half end] 0 $band]]
        set ordered {}
        foreach root [concat [lsearch -all -inline -not -exact [dict keys $sizes] $main] [list $main]] {
            foreach flop $path {
                if {[lindex $flop 3] eq $root} { lappend ordered $flop }
            }
        }
        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $ordered] - 1}]
        for {set index $last} {$index > 0} {incr index -1} {
            lassign [lindex $ordered $index] inst x y root
            if {![scan_first_stage $inst $root $domains]} break
        }
        if {$index != $last} {
            set moved [lindex $ordered $index]
            set ordered [linsert [lreplace $ordered $index $index] end $moved]
        }
        dict set chains $chain $ordered
    }

    # Wire the chains
    set lockup [$db findMaster $lockup_master]
    lassign $tech_tie_high tie_name tie_pin
    set tie [$db findMaster $tie_name]
    set lockups 0
    set out [open $chain_file w]
    puts $out "# chain position kind clock name"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set position 0
        puts $out "$chain $position in - [$scan_in getName]"
        set previous ""
        foreach flop [dict get $chains $chain] {
            lassign $flop inst x y root
            if {$previous ne "" && $root ne [lindex $previous 3]} {
                # Hold the data for half a cycle of the launching clock where the chain changes clock trees.
                set from [lindex $previous 0]
                set name "scan_lockup_$lockups"
                set latch [odb::dbInst_create $block $lockup $name]
                set high [odb::dbInst_create $block $tie "${name}_tie"]
                set high_net [odb::dbNet_create $block "${name}_high"]
                [$high findITerm $tie_pin] connect $high_net
                [$latch findITerm RESET_B] connect $high_net
                [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [scan_output_net $latch Q]
                foreach cell [list $latch $high] {
                    $cell setLocation [expr {round([lindex $previous 1] * $dbu)}] [expr {round([lindex $previous 2] * $dbu)}]
                    $cell setPlacementStatus PLACED
                }
                puts $out "$chain [incr position] lockup [lindex $previous 3] $name"
                incr lockups
            }
            [$inst findITerm SCD] connect $net
            set net [scan_output_net $inst Q]
            puts $out "$chain [incr position] flop $root [$inst getName]"
            set previous $flop
        }

        # Drive the chain output from the last flop and drop the tie and buffers that held it low
        set old [$scan_out getNet]
        $scan_out disconnect
        scan_remove_dead $old
        $scan_out connect $net
        puts $out "$chain [incr position] out - [$scan_out getName]"
    }
    close $out
    set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
    puts "scan: $chain_count chains of $lengths flops, $lockups lockup latches, order in $chain_file"
}
