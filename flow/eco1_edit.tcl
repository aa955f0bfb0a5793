# Edits of the release 1.1 ECO

set eco_max_fanout 8
set eco_new_cells {}
set eco_touched {}
set eco_targets {}

proc eco_dbu {} { [ord::get_db_block] getDbUnitsPerMicron }

# Layout name of a netlist identifier, such as \u_a.b[3]$_DFF_PP0_
proc eco_layout_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    string map {\[ \\\[ \] \\\]} $name
}

# Read a flat netlist: cell name -> {master pins}, net -> driving cell and pin
proc eco_read_netlist {path} {
    set db [ord::get_db]
    set channel [open $path]
    set cells {}
    set drivers {}
    set current ""
    set outputs {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^  (sg13g2_\S+|RM_\S+) (.+?)\s*\($} $line -> master name]} {
            set current [eco_layout_name $name]
            set pins {}
            if {![dict exists $outputs $master]} {
                set list {}
                foreach mterm [[$db findMaster $master] getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT"} { lappend list [$mterm getName] }
                }
                dict set outputs $master $list
            }
        } elseif {$current ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
            set net [eco_layout_name $net]
            dict set pins $pin $net
            if {$pin in [dict get $outputs $master]} { dict set drivers $net [list $current $pin] }
        } elseif {$current ne "" && [string match "  );*" $line]} {
            dict set cells $current [list $master $pins]
            set current ""
        }
    }
    close $channel
    puts "eco1: read [dict size $cells] cells from $path"
    list $cells $drivers
}

# Registers of the netlist that the layout lacks
proc eco_new_registers {netlist} {
    global scan_twins
    set block [ord::get_db_block]
    set names {}
    dict for {name cell} [lindex $netlist 0] {
        if {![dict exists $scan_twins [lindex $cell 0]]} continue
        if {[$block findInst $name] eq "NULL"} { lappend names $name }
    }
    lsort -dictionary $names
}

# Netlist cell behind a net, through buffers
proc eco_netlist_source {netlist net} {
    lassign $netlist cells drivers
    for {set depth 0} {$depth < 16} {incr depth} {
        if {![dict exists $drivers $net]} { return [list "" $net] }
        lassign [dict get $drivers $net] cell pin
        lassign [dict get $cells $cell] master pins
        if {![regexp {^sg13g2_buf_} $master]} { return [list $cell $pin] }
        set net [dict get $pins A]
    }
    error "eco1: no source found for $net"
}

# Ports and registers that reach a net, through buffers and up to a few levels of logic
proc eco_netlist_cone {netlist net {depth 3}} {
    global scan_twins
    lassign $netlist cells drivers
    if {![dict exists $drivers $net]} { return [list $net] }
    lassign [dict get $drivers $net] cell pin
    lassign [dict get $cells $cell] master pins
    if {[dict exists $scan_twins $master]} { return [list $cell] }
    set found {}
    set next [expr {[regexp {^sg13g2_buf_} $master] ? $depth : $depth - 1}]
    if {$next < 0} { return {?} }
    dict for {input source} $pins {
        if {$input eq $pin} continue
        lappend found {*}[eco_netlist_cone $netlist $source $next]
    }
    lsort -unique $found
}

proc eco_layout_cone {net {depth 3}} {
    if {$net eq "NULL"} { return {?} }
    foreach bterm [$net getBTerms] { return [list [$bterm getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {?} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} { return [list [$inst getName]] }
    set found {}
    set next [expr {[regexp {^sg13g2_buf_} $master] ? $depth : $depth - 1}]
    if {$next < 0} { return {?} }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend found {*}[eco_layout_cone [$iterm getNet] $next]
    }
    lsort -unique $found
}

proc eco_loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc eco_location {inst} {
    set dbu [eco_dbu]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_touch {net} {
    global eco_touched
    if {$net ne "NULL"} { dict set eco_touched [$net getName] 1 }
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

# Make a cell at a target place, which detailed placement then legalizes
proc eco_make_cell {master name place} {
    global eco_new_cells eco_targets
    set block [ord::get_db_block]
    set dbu [eco_dbu]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: cannot make $name" }
    $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend eco_new_cells $name
    dict set eco_targets $name $place
    return $inst
}

proc eco_make_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} { error "eco1: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    eco_touch $net
    return $net
}

proc eco_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_make_net "[string map {\\ {}} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Net on a pin of a nearby flop with the same sources and room for one more load
proc eco_nearby_net {place pin cone} {
    global eco_max_fanout scan_twins
    set masters [lsort -unique [dict values $scan_twins]]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [eco_loads $net] >= $eco_max_fanout} continue
        lappend found [list [eco_distance $place [eco_location $inst]] $net]
    }
    foreach item [lsort -real -index 0 $found] {
        set net [lindex $item 1]
        if {[eco_layout_cone $net] eq $cone} { return $net }
    }
    error "eco1: no $pin net from $cone near $place"
}

# Scan flops for the new registers, each beside the flop that drives it
proc eco_add_registers {netlist registers} {
    global scan_twins
    set block [ord::get_db_block]
    lassign $netlist cells drivers
    set flops {}
    foreach name $registers {
        lassign [dict get $cells $name] master pins
        lassign [eco_netlist_source $netlist [dict get $pins D]] source source_pin
        set driver [$block findInst $source]
        if {$source eq "" || $driver eq "NULL" || ![dict exists $scan_twins [lindex [dict get $cells $source] 0]]} {
            error "eco1: $name is not loaded from a register of the layout"
        }
        set reset_cone [eco_netlist_cone $netlist [dict get $pins RESET_B]]
        lassign [eco_netlist_source $netlist [dict get $pins CLK]] gate
        set place [eco_location $driver]
        set flop [eco_make_cell [dict get $scan_twins $master] $name $place]
        eco_connect $flop D [eco_output_net $driver $source_pin]
        eco_connect $flop Q [eco_make_net [dict get $pins Q]]
        lappend flops [list $name $gate $reset_cone]
        puts "eco1: $name ([dict get $scan_twins $master]) from $source"
    }
    return $flops
}

# Leaf nets of the clock tree below a net, each with the place of its driver
proc eco_clock_leaves {net} {
    set todo [list $net]
    set leaves {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set ends 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend todo [[$inst findITerm X] getNet]
            } else {
                incr ends
            }
        }
        if {$ends} { lappend leaves $net }
    }
    return $leaves
}

# Hang each new flop on a leaf with room below the clock gate that synthesis gave it, nearest its driver and loads
# The leaves of that gate already carry the registers loaded in the same cycle, so the new flops get their enable and
# their insertion delay without a new gate.
proc eco_hang_flops {flops} {
    global eco_max_fanout eco_targets
    set block [ord::get_db_block]
    set dbu [eco_dbu]
    foreach flop $flops {
        lassign $flop name gate reset_cone
        set cell [$block findInst $name]
        set gate_cell [$block findInst $gate]
        if {$gate_cell eq "NULL" || ![string match *slgcp* [[$gate_cell getMaster] getName]]} {
            error "eco1: $name is clocked by $gate, which is no clock gate of the layout"
        }
        set ends [list [dict get $eco_targets $name]]
        foreach iterm [[[$cell findITerm Q] getNet] getITerms] {
            set load [[$iterm getInst] getName]
            if {$load ne $name} { lappend ends [expr {[dict exists $eco_targets $load] ? [dict get $eco_targets $load] : [eco_location [$iterm getInst]]}] }
        }
        set best ""
        foreach leaf [eco_clock_leaves [[$gate_cell findITerm GCLK] getNet]] {
            if {[eco_loads $leaf] >= $eco_max_fanout} continue
            set leaf_place [eco_location [[$leaf getFirstOutput] getInst]]
            set distance 0.0
            foreach end $ends { set distance [expr {$distance + [eco_distance $end $leaf_place]}] }
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf $leaf_place] }
        }
        if {$best eq ""} { error "eco1: no leaf below $gate has room for $name" }
        lassign $best distance leaf leaf_place
        eco_connect $cell CLK $leaf
        $cell setLocation [expr {round([lindex $leaf_place 0] * $dbu)}] [expr {round([lindex $leaf_place 1] * $dbu)}]
        dict set eco_targets $name $leaf_place
        eco_connect $cell RESET_B [eco_nearby_net $leaf_place RESET_B $reset_cone]
        eco_connect $cell SCE [eco_nearby_net $leaf_place SCE [list scan_en]]
        puts [format "eco1: %s on %s, %.0f um from its driver and loads" $name [$leaf getName] $distance]
    }
}

# Layout cell of a register by its RTL name, such as u_regs.access or u_regs.captured_word[3]
proc eco_register {rtl_name} {
    set block [ord::get_db_block]
    set escaped [string map {\[ \\\[ \] \\\]} $rtl_name]
    foreach suffix {$_DFF_PP0_ $_DFFE_PP0P_ $_DFF_PN0_ $_DFFE_PP_ $_DFF_PP_} {
        set inst [$block findInst "$escaped$suffix"]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco1: no register $rtl_name in the layout"
}

proc eco_q {rtl_name} { [[eco_register $rtl_name] findITerm Q] getNet }

proc eco_gate {master name place pins} {
    set cell [eco_make_cell $master $name $place]
    dict for {pin net} $pins { eco_connect $cell $pin $net }
    return $cell
}

proc eco_centroid {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
        set x [expr {$x + [lindex $place 0] / [llength $places]}]
        set y [expr {$y + [lindex $place 1] / [llength $places]}]
    }
    list $x $y
}

# GAIN at word 6: the read data of a read of that word take G, eg and the slot number
# A read of word 6 gave 0 in release 1.0, so each response bit becomes its old next value OR (select AND field bit).
proc eco_add_read_terms {flops} {
    global eco_max_fanout
    set block [ord::get_db_block]
    set fields {}
    for {set bit 0} {$bit < 15} {incr bit} { lappend fields $bit "u_control.last_gain\[$bit\]" }
    for {set bit 0} {$bit < 7} {incr bit} { lappend fields [expr {16 + $bit}] "u_control.last_exponent\[$bit\]" }
    for {set bit 0} {$bit < 8} {incr bit} { lappend fields [expr {24 + $bit}] "u_control.last_slot_number\[$bit\]" }

    # Decode word 6 of a read access from the captured word
    set word {}
    set places {}
    for {set bit 0} {$bit < 14} {incr bit} {
        lappend word [eco_q "u_regs.captured_word\[$bit\]"]
        lappend places [eco_location [eco_register "u_regs.captured_word\[$bit\]"]]
    }
    set place [eco_centroid $places]
    set zero_low [eco_make_net eco1_word_zero_low]
    set zero_middle [eco_make_net eco1_word_zero_middle]
    set zero_high [eco_make_net eco1_word_zero_high]
    set word_hit [eco_make_net eco1_word_hit]
    set read_access [eco_make_net eco1_read_access]
    eco_gate sg13g2_nor4_1 eco1_decode_low $place [list A [lindex $word 0] B [lindex $word 3] C [lindex $word 4] D [lindex $word 5] Y $zero_low]
    eco_gate sg13g2_nor4_1 eco1_decode_middle $place [list A [lindex $word 6] B [lindex $word 7] C [lindex $word 8] D [lindex $word 9] Y $zero_middle]
    eco_gate sg13g2_nor4_1 eco1_decode_high $place [list A [lindex $word 10] B [lindex $word 11] C [lindex $word 12] D [lindex $word 13] Y $zero_high]
    eco_gate sg13g2_and4_1 eco1_decode_hit $place [list A $zero_low B $zero_middle C $zero_high D [lindex $word 1] X $word_hit]
    eco_gate sg13g2_nor2b_1 eco1_decode_read $place [list A [eco_q u_regs.captured_write] B_N [eco_q u_regs.access] Y $read_access]
    set gain_read [eco_make_net eco1_gain_read]
    eco_gate sg13g2_and3_1 eco1_decode_gain $place [list A $word_hit B [lindex $word 2] C $read_access X $gain_read]

    # Add one AND-OR term in front of each response bit, grouped by place under a select buffer each
    set bits {}
    dict for {bit field} $fields {
        set response [eco_register "u_regs.response_rdata\[$bit\]"]
        lappend bits [list $bit $field $response {*}[eco_location $response]]
    }
    set bits [lsort -real -index 3 $bits]
    set count [expr {([llength $bits] + $eco_max_fanout - 1) / $eco_max_fanout}]
    set size [expr {double([llength $bits]) / $count}]
    set terms {}
    for {set group 0} {$group < $count} {incr group} {
        set members [lrange $bits [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
        set select [eco_make_net eco1_select_$group]
        set centre [eco_centroid [lmap member $members { lrange $member 3 4 }]]
        eco_gate sg13g2_buf_2 eco1_select_buffer_$group $centre [list A $gain_read X $select]
        foreach member $members {
            lassign $member bit field response x y
            set old [[$response findITerm D] getNet]
            set next [eco_make_net eco1_response_next_$bit]
            eco_gate sg13g2_a21o_1 eco1_gain_term_$bit [list $x $y] [list A1 $select A2 [eco_q $field] B1 $old X $next]
            eco_connect $response D $next
            lappend terms eco1_gain_term_$bit
        }
    }
    puts "eco1: word 6 decoded, [llength $terms] read-data terms in $count groups"
    return $terms
}

# Where each new cell landed against its target
proc eco_report_places {path} {
    global eco_new_cells eco_targets
    set block [ord::get_db_block]
    set out [open $path w]
    set worst 0.0
    foreach name $eco_new_cells {
        set inst [$block findInst $name]
        set place [eco_location $inst]
        set moved [eco_distance $place [dict get $eco_targets $name]]
        set worst [expr {max($worst, $moved)}]
        puts $out [format "%-45s %-18s %8.2f %8.2f  %6.2f um from its target" $name [[$inst getMaster] getName] {*}$place $moved]
    }
    close $out
    puts [format "eco1: %d new cells placed, at most %.1f um from their targets, list in %s" [llength $eco_new_cells] $worst $path]
}

# Chains as lists of {kind clock name}
proc eco_read_chains {path} {
    set chains {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line chain position kind clock name
        dict lappend chains $chain [list $kind $clock $name]
    }
    close $channel
    return $chains
}

proc eco_place_of {name} {
    global eco_places
    if {![info exists eco_places($name)]} {
        set eco_places($name) [eco_location [[ord::get_db_block] findInst $name]]
    }
    return $eco_places($name)
}

# Cost of a flop between two chain members that are both clk flops, or "" where it may not go
proc eco_gap_cost {chain index place} {
    lassign [lindex $chain $index] kind clock name
    lassign [lindex $chain [expr {$index + 1}]] next_kind next_clock next_name
    if {$kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || $next_clock ne "clk"} { return "" }
    set before [eco_place_of $name]
    set after [eco_place_of $next_name]
    expr {[eco_distance $before $place] + [eco_distance $place $after] - [eco_distance $before $after]}
}

proc eco_best_gap {chain place} {
    set best ""
    for {set index 1} {$index < [llength $chain] - 2} {incr index} {
        set cost [eco_gap_cost $chain $index $place]
        if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $index] }
    }
    return $best
}

proc eco_flop_count {chain} {
    llength [lsearch -all -index 0 $chain flop]
}

# Insert each new flop where it lengthens the chains least
proc eco_insert_flops {chains flops} {
    foreach flop $flops {
        set name [lindex $flop 0]
        set place [eco_place_of $name]
        set best ""
        dict for {number chain} $chains {
            set gap [eco_best_gap $chain $place]
            if {$gap ne "" && ($best eq "" || [lindex $gap 0] < [lindex $best 0])} { set best [list {*}$gap $number] }
        }
        lassign $best cost index number
        dict set chains $number [linsert [dict get $chains $number] [expr {$index + 1}] [list flop clk $name]]
        puts [format "eco1: %s into chain %d at %d, %.1f um of scan wire" $name $number [expr {$index + 1}] $cost]
    }
    return $chains
}

# Move boundary flops between neighbouring chains until the lengths differ by one at most
proc eco_balance_chains {chains} {
    set numbers [lsort -integer [dict keys $chains]]
    set total 0
    set order {}
    foreach number $numbers {
        set chain [dict get $chains $number]
        incr total [eco_flop_count $chain]
        set x 0.0
        set flops [lsearch -all -inline -index 0 $chain flop]
        foreach item $flops { set x [expr {$x + [lindex [eco_place_of [lindex $item 2]] 0] / [llength $flops]}] }
        lappend order [list $number $x]
    }
    set order [lmap item [lsort -real -index 1 $order] { lindex $item 0 }]
    set base [expr {$total / [llength $numbers]}]
    set extra [expr {$total % [llength $numbers]}]
    for {set slot 0} {$slot < [llength $order] - 1} {incr slot} {
        set here [lindex $order $slot]
        set there [lindex $order [expr {$slot + 1}]]
        set target [expr {$base + ($here < $extra ? 1 : 0)}]
        set surplus [expr {[eco_flop_count [dict get $chains $here]] - $target}]
        while {$surplus != 0} {
            if {$surplus > 0} {
                set chains [eco_move_flop $chains $here $there]
                incr surplus -1
            } else {
                set chains [eco_move_flop $chains $there $here]
                incr surplus
            }
        }
    }
    return $chains
}

# Move the flop whose move from one chain to the other adds the least scan wire
proc eco_move_flop {chains from to} {
    set source [dict get $chains $from]
    set target [dict get $chains $to]
    set target_places [lmap item [lsearch -all -inline -index 0 $target flop] { eco_place_of [lindex $item 2] }]

    # Take the flops of the source chain nearest the target chain
    set near {}
    for {set index 1} {$index < [llength $source] - 2} {incr index} {
        lassign [lindex $source [expr {$index - 1}]] before_kind before_clock
        lassign [lindex $source $index] kind clock name
        lassign [lindex $source [expr {$index + 1}]] after_kind after_clock
        if {"$before_kind$kind$after_kind" ne "flopflopflop" || "$before_clock$clock$after_clock" ne "clkclkclk"} continue
        set place [eco_place_of $name]
        set closest ""
        foreach other $target_places {
            set distance [eco_distance $place $other]
            if {$closest eq "" || $distance < $closest} { set closest $distance }
        }
        lappend near [list $closest $index]
    }
    set best ""
    foreach item [lrange [lsort -real -index 0 $near] 0 39] {
        set index [lindex $item 1]
        set name [lindex [lindex $source $index] 2]
        set place [eco_place_of $name]
        set before [eco_place_of [lindex [lindex $source [expr {$index - 1}]] 2]]
        set after [eco_place_of [lindex [lindex $source [expr {$index + 1}]] 2]]
        set saving [expr {[eco_distance $before $place] + [eco_distance $place $after] - [eco_distance $before $after]}]
        set gap [eco_best_gap $target $place]
        if {$gap eq ""} continue
        set cost [expr {[lindex $gap 0] - $saving}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index [lindex $gap 1]] }
    }
    if {$best eq ""} { error "eco1: no flop of chain $from can move to chain $to" }
    lassign $best cost index gap
    set item [lindex $source $index]
    dict set chains $from [lreplace $source $index $index]
    dict set chains $to [linsert $target [expr {$gap + 1}] $item]
    puts [format "eco1: %s from chain %d to chain %d, %+.1f um of scan wire" [lindex $item 2] $from $to $cost]
    return $chains
}

# Scan input pin of a chain member
proc eco_scan_pin {kind name} {
    set block [ord::get_db_block]
    switch $kind {
        flop { return [[$block findInst $name] findITerm SCD] }
        lockup { return [[$block findInst $name] findITerm D] }
        out { return [$block findBTerm $name] }
    }
    error "eco1: no scan input on $kind $name"
}

# Pin at the head of the buffers that serve one scan input alone
proc eco_scan_head {pin} {
    set head $pin
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$head getNet]
        if {$net eq "NULL" || [eco_loads $net] != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
        set head [$inst findITerm A]
    }
    return $head
}

# Rewire each chain member whose predecessor changed, and write the new order
proc eco_stitch {chains old_path new_path report} {
    set block [ord::get_db_block]
    set old [eco_read_chains $old_path]
    set before {}
    dict for {number chain} $old {
        for {set index 1} {$index < [llength $chain]} {incr index} {
            dict set before [lindex [lindex $chain $index] 2] [lindex [lindex $chain [expr {$index - 1}]] 2]
        }
    }
    set rewired 0
    set out [open $new_path w]
    puts $out "# chain position kind clock name"
    dict for {number chain} $chains {
        set position 0
        foreach item $chain {
            lassign $item kind clock name
            puts $out "$number $position $kind $clock $name"
            if {$position > 0} {
                lassign [lindex $chain [expr {$position - 1}]] previous_kind previous_clock previous
                if {![dict exists $before $name] || [dict get $before $name] ne $previous} {
                    if {$kind eq "out" || $previous_kind ni {flop lockup}} { error "eco1: chain $number would change at its end" }
                    set head [eco_scan_head [eco_scan_pin $kind $name]]
                    set source [eco_output_net [$block findInst $previous] Q]
                    eco_touch [$head getNet]
                    $head disconnect
                    $head connect $source
                    eco_touch $source
                    incr rewired
                }
            }
            incr position
        }
    }
    close $out

    set lines {}
    dict for {number chain} $chains {
        lappend lines [format "chain %d: %d flops, was %d" $number [eco_flop_count $chain] [eco_flop_count [dict get $old $number]]]
    }
    set lengths [lmap number [lsort -integer [dict keys $chains]] { eco_flop_count [dict get $chains $number] }]
    set channel [open $report w]
    puts $channel [join $lines \n]
    puts $channel "$rewired scan inputs rewired"
    close $channel
    puts "eco1: chains of $lengths flops, $rewired scan inputs rewired, order in $new_path"
    if {[expr max([join $lengths ,])] - [expr min([join $lengths ,])] > 1} { error "eco1: the chains differ by more than one flop" }
}

# Take the wires off every net whose pins changed, so that the router draws them again
proc eco_destroy_wires {} {
    global eco_touched
    set block [ord::get_db_block]
    set count 0
    dict for {name value} $eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco1: [dict size $eco_touched] nets changed, wires of $count taken off"
}

# Cells added by master, and nets changed
proc eco_report_changes {path} {
    global eco_new_cells eco_touched
    set block [ord::get_db_block]
    set masters {}
    foreach name $eco_new_cells { dict incr masters [[[$block findInst $name] getMaster] getName] }
    set channel [open $path w]
    dict for {master count} $masters { puts $channel "$master $count" }
    puts $channel "[llength $eco_new_cells] cells added by the edit, [dict size $eco_touched] nets changed"
    close $channel
    puts "eco1: [llength $eco_new_cells] cells added by the edit ($masters), [dict size $eco_touched] nets changed"
}
