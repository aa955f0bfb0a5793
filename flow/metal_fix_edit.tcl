# Edits of a metal-only fix

set fix_spares {}
set fix_released {}
set fix_touched {}
set fix_new_nets {}

proc fix_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc fix_distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Instance by name or handle
proc fix_inst {inst} {
    if {[string match _*_p_odb__dbInst $inst]} { return $inst }
    set found [[ord::get_db_block] findInst $inst]
    if {$found eq "NULL"} { error "metal_fix: no cell $inst" }
    return $found
}

proc fix_touch {net} {
    global fix_touched
    if {$net ne "NULL"} { dict set fix_touched [$net getName] 1 }
}

proc fix_is_spare {inst} {
    regexp {^spare_g[0-9]+_[a-z]+_[0-9]+$} [$inst getName]
}

# A spare is free while its inputs sit on its group's tie nets and its outputs drive nothing
proc fix_is_free {inst} {
    global fix_spares
    if {![fix_is_spare $inst] || [$inst getName] in $fix_spares} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_g*_low_* [$net getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Take a spare into use: lift its dont_touch and record it
proc fix_spare {name} {
    global fix_spares
    set inst [fix_inst $name]
    if {![fix_is_free $inst]} { error "metal_fix: [$inst getName] is no free spare cell" }
    $inst setDoNotTouch 0
    lappend fix_spares [$inst getName]
    puts "metal_fix: spare [$inst getName] ([[$inst getMaster] getName]) taken"
    return $inst
}

# Lift dont_touch on a cell of the release whose pin an edit moves
# A spare must be taken with fix_spare first, so that every spare in use is recorded.
proc fix_release {inst} {
    global fix_spares fix_released
    if {![$inst isDoNotTouch]} return
    if {[fix_is_spare $inst] && [$inst getName] ni $fix_spares} {
        error "metal_fix: take [$inst getName] with fix_spare before connecting it"
    }
    $inst setDoNotTouch 0
    dict set fix_released [$inst getName] 1
}

proc fix_disconnect {inst pin} {
    set inst [fix_inst $inst]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_fix: [$inst getName] has no pin $pin" }
    fix_release $inst
    fix_touch [$iterm getNet]
    $iterm disconnect
}

# Move a pin to a net, and record the net it leaves and the net it joins
proc fix_connect {inst pin net} {
    set inst [fix_inst $inst]
    if {![string match _*_p_odb__dbNet $net]} {
        set name $net
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "metal_fix: no net $name" }
    }
    fix_disconnect $inst $pin
    [$inst findITerm $pin] connect $net
    fix_touch $net
    puts "metal_fix: [$inst getName]/$pin on [$net getName]"
}

proc fix_net {name} {
    global fix_new_nets
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "metal_fix: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    lappend fix_new_nets $name
    fix_touch $net
    return $net
}

# Worst slack through a net's driver at one corner, or "" where no path is timed
proc fix_slack {net corner path_delay} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set pin [sta::db_to_sta_pin $driver]
    with_output_to_variable text {
        report_checks -through $pin -corner $corner -path_delay $path_delay -format end -digits 3
    }
    set slacks [lmap {- slack -} [regexp -all -inline {(-?[0-9.]+) \((MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} { return "" }
    tcl::mathfunc::min {*}$slacks
}

# Setup and hold slack of a net at both corners, as {setup {slow S fast S} hold {slow S fast S}}
proc fix_slacks {net} {
    set figures {}
    foreach {check path_delay} {setup max hold min} {
        foreach corner {slow fast} {
            dict set figures $check $corner [fix_slack $net $corner $path_delay]
        }
    }
    return $figures
}

proc fix_format_slacks {figures} {
    set words {}
    dict for {check corners} $figures {
        dict for {corner slack} $corners {
            lappend words "$check $corner [expr {$slack eq "" ? "none" : "$slack ns"}]"
        }
    }
    join $words ", "
}
