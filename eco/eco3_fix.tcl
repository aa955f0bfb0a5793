# Release 1.3 fix: STATUS.LOST and INFO.REVISION from spare cells

set block [ord::get_db_block]
set fix_chains_in [setting ECO3_CHAINS build/eco1/route/chains.txt]
set fix_chains_out $fix_dir/chains.txt

# Register of the release by its RTL name
proc eco3_register {name} {
    set inst [[ord::get_db_block] findInst "${name}\$_DFF_PP0_"]
    if {$inst eq "NULL"} { error "eco3: no register $name" }
    return $inst
}

proc eco3_q {name} {
    [[eco3_register $name] findITerm Q] getNet
}

proc eco3_named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco3: no net $name" }
    return $net
}

proc eco3_loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Gate from a spare: each pin on a net, unnamed pins left on their ties
proc eco3_gate {name function pins} {
    set spare [fix_spare $name]
    dict for {pin net} $pins { fix_connect $spare $pin $net }
    puts "eco3: $name ([[$spare getMaster] getName]) gives $function"
    return $spare
}

# Output net of a spare gate
proc eco3_output {name pin net_name} {
    set net [fix_net $net_name]
    fix_connect $name $pin $net
    return $net
}

# Find the release's nets
set proc_finished [[[$block findInst u_control.u_result_gate.u_cell] findITerm GATE] getNet]
set access [eco3_q u_regs.access]
set captured_write [eco3_q u_regs.captured_write]
set word_1 [eco3_q "u_regs.captured_word\[1\]"]
set word_2 [eco3_q "u_regs.captured_word\[2\]"]
set wdata_24 [eco3_q "u_regs.captured_wdata\[24\]"]
set zero_low [eco3_named_net eco1_word_zero_low]
set zero_middle [eco3_named_net eco1_word_zero_middle]
set zero_high [eco3_named_net eco1_word_zero_high]
set word_hit [eco3_named_net eco1_word_hit]
set read_access [eco3_named_net eco1_read_access]
set gain_read [eco3_named_net eco1_gain_read]
set response_24 [eco3_register "u_regs.response_rdata\[24\]"]
set response_8 [eco3_register "u_regs.response_rdata\[8\]"]
set response_next_24 [[$response_24 findITerm D] getNet]
set response_next_8 [[$response_8 findITerm D] getNet]
foreach name {proc_finished access captured_write word_1 word_2 wdata_24 zero_low zero_middle zero_high word_hit
        read_access gain_read response_next_24 response_next_8} {
    set net [set $name]
    puts "eco3: $name is [$net getName] ([eco3_loads $net] loads)"
}

# The two register bits, beside the register decode
set unread_flop spare_g33_flop_0
set lost_flop spare_g33_flop_1
set unread [fix_net eco3_gain_unread]
set lost [fix_net eco3_lost]

# Decode the word and the access
# The address bits are close to the fanout limit, so they take one shared term, their exclusive OR. Within the
# word hit (bit 1 set) it is the inverse of bit 2, and outside it (bit 1 clear) it is bit 2.
eco3_gate spare_g33_xor_0 "captured_word\[1\] xor captured_word\[2\]" [list A $word_1 B $word_2]
set bits_differ [eco3_output spare_g33_xor_0 X eco3_bits_differ]
eco3_gate spare_g33_nand_0 "not a STATUS access" [list A $word_hit B $bits_differ]
set status_word_n [eco3_output spare_g33_nand_0 Y eco3_status_word_n]
eco3_gate spare_g33_nand_1 "not a read of word 2 or 6" [list A $read_access B $word_hit]
set read_hit_n [eco3_output spare_g33_nand_1 Y eco3_read_hit_n]
eco3_gate spare_g33_nor_0 "a STATUS read" [list A $read_hit_n B $gain_read]
set status_read [eco3_output spare_g33_nor_0 Y eco3_status_read]

# STATUS write with bit 24 set: the clear of LOST
# The a21oi and o21ai serve as NAND gates with their third input left on its tie.
eco3_gate spare_g33_aoi_0 "not a write access" [list A1 $access A2 $captured_write]
set write_access_n [eco3_output spare_g33_aoi_0 Y eco3_write_access_n]
eco3_gate spare_g33_nor_1 "a STATUS write" [list A $status_word_n B $write_access_n]
set status_write [eco3_output spare_g33_nor_1 Y eco3_status_write]
eco3_gate spare_g33_oai_0 "not a clear of LOST" [list A1 $status_write B1 $wdata_24]
set clear_n [eco3_output spare_g33_oai_0 Y eco3_lost_clear_n]

# Read data bit 24: LOST on a STATUS read
# The old term is 0 whenever the select is high, since STATUS read 0 in bit 24 before.
eco3_gate spare_g33_mux_0 "read data bit 24" [list A0 $response_next_24 A1 $lost S $status_read]
fix_connect $response_24 D [eco3_output spare_g33_mux_0 X eco3_response_next_24]

# Read data bit 8: REVISION bit 0 on an INFO read
eco3_gate spare_g30_nor_0 "bits 1 and 2 clear, given the other bits clear" [list A $bits_differ B $word_hit]
set low_clear [eco3_output spare_g30_nor_0 Y eco3_word_low_clear]
eco3_gate spare_g30_nand_0 "not bits 0 and 3 to 9 clear" [list A $zero_low B $zero_middle]
set zero_lower_n [eco3_output spare_g30_nand_0 Y eco3_word_zero_lower_n]
eco3_gate spare_g30_nand_1 "not bits 1, 2 and 10 to 13 clear" [list A $zero_high B $low_clear]
set zero_upper_n [eco3_output spare_g30_nand_1 Y eco3_word_zero_upper_n]
eco3_gate spare_g30_nor_1 "an INFO access" [list A $zero_lower_n B $zero_upper_n]
set info_word [eco3_output spare_g30_nor_1 Y eco3_info_word]
eco3_gate spare_g30_mux_0 "read data bit 8" [list A0 $response_next_8 A1 $read_access S $info_word]
fix_connect $response_8 D [eco3_output spare_g30_mux_0 X eco3_response_next_8]

# Next state of GAIN unread and of LOST
eco3_gate spare_g31_inv_0 "no slot ready" [list A $proc_finished]
set finished_n [eco3_output spare_g31_inv_0 Y eco3_proc_finished_n]
eco3_gate spare_g31_inv_1 "no GAIN read" [list A $gain_read]
set gain_read_n [eco3_output spare_g31_inv_1 Y eco3_gain_read_n]
eco3_gate spare_g31_nand_0 "not unread after this cycle's read" [list A $unread B $gain_read_n]
set still_unread_n [eco3_output spare_g31_nand_0 Y eco3_still_unread_n]
eco3_gate spare_g31_nand_1 "next GAIN unread" [list A $finished_n B $still_unread_n]
set unread_next [eco3_output spare_g31_nand_1 Y eco3_gain_unread_next]
eco3_gate spare_g31_nor_0 "set of LOST" [list A $finished_n B $still_unread_n]
set lost_set [eco3_output spare_g31_nor_0 Y eco3_lost_set]
eco3_gate spare_g31_aoi_0 "not next LOST" [list A1 $lost A2 $clear_n B1 $lost_set]
set lost_next_n [eco3_output spare_g31_aoi_0 Y eco3_lost_next_n]
eco3_gate spare_g33_inv_0 "next LOST" [list A $lost_next_n]
set lost_next [eco3_output spare_g33_inv_0 Y eco3_lost_next]

# Clock from the nearest ungated leaf of register-block flops with room for both flops
# A leaf that drives clock gates comes up about 0.4 ns ahead of the flops at the slow corner, which would widen the
# skew past its limit, so the leaf must drive flops alone.
set flop_place [fix_centre [fix_inst $unread_flop]]
set leaf ""
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] || [eco3_loads $net] > 6} continue
    set register_block 0
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { set flops_only 0 }
        if {[string match u_regs.* [$inst getName]]} { set register_block 1 }
    }
    if {!$register_block || !$flops_only} continue
    set distance [fix_distance $flop_place [fix_centre [[$net getFirstOutput] getInst]]]
    if {$leaf eq "" || $distance < [lindex $leaf 1]} { set leaf [list $net $distance] }
}
if {$leaf eq ""} { error "eco3: no ungated leaf of the register block has room" }
lassign $leaf leaf_net leaf_distance
puts [format "eco3: clock from %s (%d loads), %.1f um away" [$leaf_net getName] [eco3_loads $leaf_net] $leaf_distance]

# Reset and scan enable taps from the nearest tree nets with room
# A reset net qualifies when it resets only register-block and sequencer flops, which the core reset clears.
proc eco3_tree_net {pin place patterns} {
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]] || [eco3_loads $net] < 1 || [eco3_loads $net] > 7} continue
        set match 1
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set name [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] ne $pin || [fix_is_spare [$iterm getInst]]} { set match 0; break }
            set known 0
            foreach pattern $patterns { if {[string match $pattern $name]} { set known 1 } }
            if {!$known} { set match 0; break }
        }
        if {!$match} continue
        set distance [fix_distance $place [fix_centre [$driver getInst]]]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { error "eco3: no tree net of $pin pins with room" }
    puts [format "eco3: %s tap from %s (%d loads), %.1f um away" $pin [[lindex $best 0] getName] \
        [eco3_loads [lindex $best 0]] [lindex $best 1]]
    lindex $best 0
}
set reset_tree [eco3_tree_net RESET_B [fix_centre [fix_inst spare_g33_tap_0]] {u_regs.* u_control.*}]
set scan_enable_tree [eco3_tree_net SCE [fix_centre [fix_inst spare_g33_tap_1]] {*}]
eco3_gate spare_g33_tap_0 "core reset tap" [list A $reset_tree]
set reset_tap [eco3_output spare_g33_tap_0 X eco3_reset]
eco3_gate spare_g33_tap_1 "scan enable tap" [list A $scan_enable_tree]
set scan_enable_tap [eco3_output spare_g33_tap_1 X eco3_scan_enable]

# Connect the two flops
foreach {flop d q} [list $unread_flop $unread_next $unread $lost_flop $lost_next $lost] {
    eco3_gate $flop "register [$q getName]" [list CLK $leaf_net RESET_B $reset_tap SCE $scan_enable_tap D $d]
    fix_connect $flop Q $q
}

# Chains as lists of {position kind clock name}
set chains {}
set channel [open $fix_chains_in]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line chain position kind clock name
    dict lappend chains $chain [list $position $kind $clock $name]
}
close $channel

# Delay cells between a flop's output and the next scan input, or "" where the link has none
# A hold buffer that repair shared between the scan input and a data input serves no link alone, since moving it
# would move the data path too.
proc eco3_link_delays {flop next} {
    global tech_hold_cells
    set net [[$next findITerm SCD] getNet]
    set cells {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {$inst eq $flop} { return [lreverse $cells] }
        if {[[$inst getMaster] getName] ni $tech_hold_cells
            && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
        if {[eco3_loads $net] != 1} { return "" }
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Pick a link of a chain behind its lockup latch, between two register-block flops, that has a delay cell
proc eco3_pick_link {members place} {
    set block [ord::get_db_block]
    set behind_latch 0
    set best ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] position kind clock name
        if {$kind eq "lockup"} { set behind_latch 1 }
        lassign [lindex $members [expr {$index + 1}]] next_position next_kind next_clock next_name
        if {!$behind_latch || $kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || $next_clock ne "clk"} continue
        if {![string match u_regs.* $name] || ![string match u_regs.* $next_name]} continue
        set flop [$block findInst $name]
        set next [$block findInst $next_name]
        set delays [eco3_link_delays $flop $next]
        if {![llength $delays]} continue
        set cost [expr {[fix_distance $place [fix_centre $flop]] + [fix_distance $place [fix_centre $next]]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost [expr {$index + 1}] $flop $next $delays] }
    }
    return $best
}

# Clock arrival at a flop at the fast corner, which binds shift hold
proc eco3_fast_arrival {inst} {
    get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise
}

# Insert each flop into its chain, A to S to B in place of A to B
# The spare's clock arrival is that of the leaf's flops. The old link's delay cells go on the new link whose
# capture clock comes later against its launch, and the group's delay cell joins the other link only where its
# capture clock also comes more than 0.1 ns after its launch: a link with a hold buffer read +0.16 ns of shift hold
# on release 1.2 with its capture clock 0.08 ns late.
set chain_of [dict create $unread_flop 3 $lost_flop 2]
set group_delay [dict create $unread_flop spare_g33_delay_0 $lost_flop spare_g30_delay_0]
set leaf_flop ""
foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal] && ![fix_is_spare [$iterm getInst]]} { set leaf_flop [$iterm getInst] }
}
set spare_arrival [eco3_fast_arrival $leaf_flop]
puts [format "eco3: %s clocks its flops at %.3f ns at the fast corner" [$leaf_net getName] $spare_arrival]
foreach flop [list $unread_flop $lost_flop] {
    set chain [dict get $chain_of $flop]
    set members [dict get $chains $chain]
    set link [eco3_pick_link $members [fix_centre [fix_inst $flop]]]
    if {$link eq ""} { error "eco3: chain $chain has no link with a delay cell behind its latch" }
    lassign $link cost index before after delays
    set into [expr {$spare_arrival - [eco3_fast_arrival $before]}]
    set out_of [expr {[eco3_fast_arrival $after] - $spare_arrival}]
    puts [format "eco3: %s goes into chain %d between %s and %s, %.1f um from both, through %s" $flop $chain \
        [$before getName] [$after getName] $cost [lmap cell $delays { $cell getName }]]
    puts [format "eco3: capture clock later than launch at the fast corner by %.3f ns into the spare and %.3f ns out of it" \
        $into $out_of]
    set spare_q [[[fix_inst $flop] findITerm Q] getNet]
    set delay [dict get $group_delay $flop]
    if {$out_of >= $into} {
        # The old delay cells serve the link out of the spare
        set feed [[$before findITerm Q] getNet]
        if {$into > 0.1} {
            eco3_gate $delay "hold delay of the chain link into $flop" [list A $feed]
            set feed [eco3_output $delay X eco3_chain_$chain]
        }
        fix_connect $flop SCD $feed
        fix_connect [lindex $delays 0] A $spare_q
    } else {
        # The old delay cells serve the link into the spare
        fix_connect $flop SCD [[$after findITerm SCD] getNet]
        set feed $spare_q
        if {$out_of > 0.1} {
            eco3_gate $delay "hold delay of the chain link out of $flop" [list A $feed]
            set feed [eco3_output $delay X eco3_chain_$chain]
        }
        fix_connect $after SCD $feed
    }
    dict set chains $chain [linsert $members $index [list - flop clk $flop]]
}

# Write the new chain order
set channel [open $fix_chains_out w]
puts $channel "# chain position kind clock name"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member - kind clock name
        puts $channel "$chain $position $kind $clock $name"
        incr position
    }
}
close $channel
puts "eco3: chain order written to $fix_chains_out"
