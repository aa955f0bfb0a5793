# Trial of the metal-only fix: a spare buffer put into a net with slack to spare

set trial_radius 100.0
set trial_setup_slack 3.0
set trial_hold_slack 0.3
set trial_min_loads 2
set trial_max_loads 6
set trial_skipped_pins {CLK GATE GATE_N RESET_B SCD SCE}

# Gather the plain signal nets: one logic driver, a few logic loads on data pins, no port, spare or SRAM
# A load on a clock, reset or scan pin marks a net of those networks, and the clock test catches the tree's buffers.
# Nets inside hold repair chains are left out, since a buffer there only adds to the delay that the chain sets.
set block [ord::get_db_block]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[string match spare_* [$net getName]]} continue
    set driver ""
    set loads {}
    set plain 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [fix_is_spare $inst] || [string match sg13g2_tie* [$master getName]]
            || [$master getName] in $tech_hold_cells} {
            set plain 0
            break
        }
        if {[$iterm isOutputSignal]} {
            if {$driver ne ""} { set plain 0; break }
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] in $trial_skipped_pins} {
            set plain 0
            break
        } else {
            lappend loads $iterm
        }
    }
    if {!$plain || $driver eq "" || [llength $loads] < $trial_min_loads || [llength $loads] > $trial_max_loads} continue
    if {[sta::is_clock [sta::db_to_sta_pin $driver]]} continue
    lappend candidates [list $net $driver $loads]
}
puts "metal_fix_trial: [llength $candidates] plain signal nets of $trial_min_loads to $trial_max_loads loads"

# Take the first group whose buffer has such a net nearby with slack to spare
# The quick test takes the worst slack over both corners, and only the nets that pass it are timed corner by corner.
set chosen ""
for {set group 0} {$group < 100 && $chosen eq ""} {incr group} {
    set buffer [$block findInst [format spare_g%02d_buf_0 $group]]
    if {$buffer eq "NULL"} break
    if {![fix_is_free $buffer]} continue
    set place [fix_centre $buffer]
    set nearby {}
    foreach candidate $candidates {
        lassign $candidate net driver loads
        set reach 0.0
        foreach iterm [concat [list $driver] $loads] {
            set reach [expr {max($reach, [fix_distance $place [fix_centre [$iterm getInst]]])}]
        }
        if {$reach > $trial_radius} continue
        set pin [sta::db_to_sta_pin $driver]
        if {[get_property $pin slack_max] < $trial_setup_slack || [get_property $pin slack_min] < $trial_hold_slack} continue
        lappend nearby [list $reach {*}$candidate]
    }
    foreach item [lsort -real -index 0 $nearby] {
        lassign $item reach net driver loads
        set before [fix_slacks $net]
        if {[dict get $before setup slow] eq "" || [dict get $before setup slow] < $trial_setup_slack} continue
        if {[dict get $before hold fast] eq "" || [dict get $before hold fast] < $trial_hold_slack} continue
        set chosen [list $buffer $net $driver $loads $reach $before]
        break
    }
    puts "metal_fix_trial: [$buffer getName]: [llength $nearby] nets within $trial_radius um pass the quick slack test"
}
if {$chosen eq ""} { error "metal_fix_trial: no spare buffer has a net within $trial_radius um with slack to spare" }
lassign $chosen buffer net driver loads reach before

# Report the choice
puts [format "metal_fix_trial: spare %s into net %s (driver %s/%s, %d loads, every pin within %.1f um of the buffer)" \
    [$buffer getName] [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $loads] $reach]
puts "metal_fix_trial: slack before: [fix_format_slacks $before]"

# Put the buffer in and move every load of the net behind it
set spare [fix_spare [$buffer getName]]
fix_connect $spare A $net
set buffered [fix_net metal_fix_trial_buffered]
fix_connect $spare X $buffered
foreach iterm $loads {
    fix_connect [$iterm getInst] [[$iterm getMTerm] getName] $buffered
}
