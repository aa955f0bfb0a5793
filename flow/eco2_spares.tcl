# Spare cell groups of release 1.2: contents, grid, placement and ties

# Radius that every standard-cell site must lie within, to the centre of its nearest group, in um
# The groups are laid out for a radius 5 um less, which leaves room for the centres to move when the cells are legalized.
set spare_radius [setting SPARE_RADIUS 200.0]
set spare_layout_radius [expr {$spare_radius - 5.0}]
# Most inputs on one tie cell, and the fanout limit of the kit's Liberty
set spare_tie_fanout 8
set spare_max_fanout 8
# Sampling step of the standard-cell rows for the distance figure, in um along each row
set spare_sample_step 10.0

# Blocks that change most often, each with a group beside it: name, then instance name patterns of its cells
set spare_anchors {
    register_block {u_regs.* u_regport.*}
    sequencer {u_control.*}
    rsqrt {u_proc.u_rsqrt.*}
    spreader_output {u_spreader.chip_data*}
    estimate_intake {u_intake.est_*}
    symbol_intake {u_intake.sym_*}
}

proc spare_dbu {} { [ord::get_db_block] getDbUnitsPerMicron }

proc spare_centre {inst} {
    set dbu [spare_dbu]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Leaf size of the clock tree: the clock buffer that drives most register clock pins
proc spare_leaf_buffer {} {
    global tech_clock_buffers
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[[$driver getInst] getMaster] getName]
        if {$master in $tech_clock_buffers} { dict incr counts $master }
    }
    if {![dict size $counts]} { error "eco2: no clock buffer drives a register" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    puts "eco2: leaf clock buffers by register clock pins driven: $counts; the group takes $best"
    return $best
}

# Delay cell of the hold list that the layout uses most
proc spare_delay_cell {} {
    global tech_hold_cells
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $tech_hold_cells && [string match sg13g2_dlygate* $master]} { dict incr counts $master }
    }
    if {![dict size $counts]} { error "eco2: the layout holds no delay cell of the hold list" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    puts "eco2: delay cells of the hold list in the layout: $counts; the group takes $best"
    return $best
}

# Contents of one group: role, master, count
proc spare_contents {} {
    list \
        flop sg13g2_sdfrbpq_1 2 \
        mux sg13g2_mux2_1 1 \
        nand sg13g2_nand2_1 2 \
        nor sg13g2_nor2_1 2 \
        aoi sg13g2_a21oi_1 1 \
        oai sg13g2_o21ai_1 1 \
        xor sg13g2_xor2_1 1 \
        inv sg13g2_inv_2 2 \
        buf sg13g2_buf_4 1 \
        tap sg13g2_buf_2 2 \
        clock [spare_leaf_buffer] 1 \
        delay [spare_delay_cell] 1
}

# Standard-cell regions: the rows, which the floorplan cut under every macro and its halo, less any placement blockage
proc spare_rows {} {
    set dbu [spare_dbu]
    set block [ord::get_db_block]
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
    }
    puts "eco2: [llength $blockages] placement blockages in the layout"
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        foreach blockage $blockages {
            lassign $blockage bx1 by1 bx2 by2
            if {$by1 < $y2 && $y1 < $by2 && $bx1 < $x2 && $x1 < $bx2} {
                error "eco2: a placement blockage crosses row [$row getName]; the grid does not handle it"
            }
        }
        lappend rows [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
    puts "eco2: [llength $rows] standard-cell rows"
    return $rows
}

# Sample points along every row
proc spare_samples {rows} {
    global spare_sample_step
    set samples {}
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2.0}]
        for {set x $x1} {$x <= $x2} {set x [expr {$x + $spare_sample_step}]} { lappend samples [list $x $y] }
        lappend samples [list $x2 $y]
    }
    return $samples
}

# Nearest sample to a point
proc spare_snap {samples place} {
    set best ""
    foreach sample $samples {
        set distance [spare_distance $sample $place]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sample] }
    }
    return [lindex $best 1]
}

# Worst distance from a sample to its nearest group: distance and sample
proc spare_worst {samples groups} {
    set worst {-1.0 {}}
    foreach sample $samples {
        set nearest ""
        foreach group $groups {
            set distance [spare_distance $sample [lindex $group 1]]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $sample] }
    }
    return $worst
}

# Standard-cell regions as rectangles: the rows cut at every x where a row starts or ends, and the abutting rows of
# each column so cut joined
proc spare_regions {rows} {
    set cuts {}
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        lappend cuts $x1 $x2
    }
    set cuts [lsort -real -unique $cuts]
    set regions {}
    for {set c 0} {$c < [llength $cuts] - 1} {incr c} {
        set left [lindex $cuts $c]
        set right [lindex $cuts [expr {$c + 1}]]
        set spans {}
        foreach row $rows {
            lassign $row x1 y1 x2 y2
            if {$x1 <= $left + 0.001 && $x2 >= $right - 0.001} { lappend spans [list $y1 $y2] }
        }
        set current ""
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y1 y2
            if {$current ne "" && abs($y1 - [lindex $current 1]) < 0.01} {
                lset current 1 $y2
            } else {
                if {$current ne ""} { lappend regions [list $left [lindex $current 0] $right [lindex $current 1]] }
                set current [list $y1 $y2]
            }
        }
        if {$current ne ""} { lappend regions [list $left [lindex $current 0] $right [lindex $current 1]] }
    }
    return $regions
}

# Grid of one region: the fewest nodes, in columns and lines of equal cells, that keep every point of a cell within
# the radius of the cell's centre
proc spare_region_grid {region radius} {
    lassign $region x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set best ""
    for {set lines 1} {$lines <= 64} {incr lines} {
        set half_height [expr {$height / 2.0 / $lines}]
        if {$half_height >= $radius} continue
        set columns [expr {int(ceil($width / 2.0 / sqrt($radius * $radius - $half_height * $half_height)))}]
        set count [expr {$lines * $columns}]
        if {$best eq "" || $count < [lindex $best 0]} { set best [list $count $columns $lines] }
    }
    lassign $best count columns lines
    set nodes {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend nodes [list [expr {$x1 + ($column + 0.5) * $width / $columns}] [expr {$y1 + ($line + 0.5) * $height / $lines}]]
        }
    }
    puts [format "eco2: region %.1f %.1f to %.1f %.1f (%.1f x %.1f um): %d x %d cells of %.1f x %.1f um, %.1f um from corner to centre" \
        $x1 $y1 $x2 $y2 $width $height $columns $lines [expr {$width / $columns}] [expr {$height / $lines}] \
        [expr {hypot($width / $columns / 2.0, $height / $lines / 2.0)}]]
    return $nodes
}

# Group places: a grid over each standard-cell region, then a group beside each listed block in place of the nearest
# grid node not yet taken, then a group at the worst-served row point while one lies beyond the radius
proc spare_places {rows} {
    global spare_anchors spare_layout_radius
    set radius $spare_layout_radius
    set block [ord::get_db_block]
    set samples [spare_samples $rows]

    # The grid
    set groups {}
    set regions [spare_regions $rows]
    puts "eco2: [llength $regions] standard-cell regions"
    set index 0
    foreach region $regions {
        foreach node [spare_region_grid $region $radius] {
            lappend groups [list grid_$index $node]
            incr index
        }
    }
    puts "eco2: [llength $groups] grid nodes"

    # Beside each block: the row point nearest its cells' centre
    dict for {name patterns} $spare_anchors {
        set count 0
        set x 0.0
        set y 0.0
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $inst_name]} {
                    lassign [spare_centre $inst] cx cy
                    set x [expr {$x + $cx}]
                    set y [expr {$y + $cy}]
                    incr count
                    break
                }
            }
        }
        if {!$count} { error "eco2: no cell matches the block $name ($patterns)" }
        set centre [list [expr {$x / $count}] [expr {$y / $count}]]
        set place [spare_snap $samples $centre]
        set nearest ""
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] group_name group_place
            if {![string match grid_* $group_name]} continue
            set distance [spare_distance $place $group_place]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $g] }
        }
        lassign $nearest distance g
        puts [format "eco2: group beside the %s (%d cells, centre %.1f %.1f) at %.1f %.1f, in place of %s %.1f um away" \
            $name $count {*}$centre {*}$place [lindex $groups $g 0] $distance]
        lset groups $g [list $name $place]
    }

    # Fill the gaps that the moves leave
    set added 0
    while 1 {
        lassign [spare_worst $samples $groups] distance sample
        if {$distance <= $radius} break
        lappend groups [list gap_$added $sample]
        puts [format "eco2: a row point at %.1f %.1f lies %.1f um from its nearest group, a group added there" {*}$sample $distance]
        incr added
    }
    puts "eco2: [llength $groups] groups ([dict size $spare_anchors] beside blocks, $added in gaps)"
    list $groups $samples
}

# Make the cells of one group at its place, which detailed placement then legalizes, and tie their inputs
proc spare_make_group {index place contents tie_low} {
    global spare_tie_fanout spare_cells spare_nets
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [spare_dbu]
    set x [expr {round([lindex $place 0] * $dbu)}]
    set y [expr {round([lindex $place 1] * $dbu)}]
    set group [format g%02d $index]
    set inputs {}
    foreach {role master count} $contents {
        for {set n 0} {$n < $count} {incr n} {
            set name spare_${group}_${role}_$n
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "eco2: cannot make $name" }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }
    lassign $tie_low tie_master tie_pin
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set n 0} {$n < $ties} {incr n} {
        set name spare_${group}_tie_$n
        set inst [odb::dbInst_create $block [$db findMaster $tie_master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        set net [odb::dbNet_create $block spare_${group}_low_$n]
        if {$net eq "NULL"} { error "eco2: net spare_${group}_low_$n exists already" }
        lappend spare_nets $net
        [$inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
            if {[$iterm getNet] ne "NULL"} { error "eco2: [[$iterm getInst] getName] already has a net on an input" }
            $iterm connect $net
        }
    }
    list [llength $inputs] $ties
}

# Where each group landed: its cells' spread from the target and the centre it now has
proc spare_report_groups {groups path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    puts $channel "# group name target_x target_y centre_x centre_y cells farthest_cell_from_target_um"
    set centres {}
    set worst_spread 0.0
    set index 0
    foreach group $groups {
        lassign $group name place
        set prefix [format spare_g%02d_ $index]
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match ${prefix}* [$inst getName]]} { lappend cells $inst }
        }
        set x 0.0
        set y 0.0
        set spread 0.0
        foreach inst $cells {
            set centre [spare_centre $inst]
            set x [expr {$x + [lindex $centre 0] / [llength $cells]}]
            set y [expr {$y + [lindex $centre 1] / [llength $cells]}]
            set spread [expr {max($spread, [spare_distance $centre $place])}]
        }
        set worst_spread [expr {max($worst_spread, $spread)}]
        lappend centres [list $name [list $x $y]]
        puts $channel [format "g%02d %s %.1f %.1f %.1f %.1f %d %.1f" $index $name {*}$place $x $y [llength $cells] $spread]
        incr index
    }
    close $channel
    puts [format "eco2: every spare cell within %.1f um of its group's target, places in %s" $worst_spread $path]
    return $centres
}

# Supply pins of the spare cells that are off their nets
proc spare_open_supplies {} {
    global spare_cells
    set open 0
    foreach inst $spare_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    return $open
}

# Clock root of a net, traced back through the buffers and clock gates that drive it
proc spare_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Nearest clock leaf with room for one more load, for each group and clock
# A leaf is a net that drives register clock pins. A used spare flop hangs on such a leaf, or on the group's clock
# buffer where none lies near.
proc spare_report_clock_taps {centres path} {
    global spare_max_fanout
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr flops }
        }
        if {!$flops} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $spare_max_fanout} continue
        lappend leaves [list [$net getName] [spare_clock_root $net] [spare_centre $inst] $loads]
    }
    set channel [open $path w]
    puts $channel "# group clock leaf loads distance_um"
    set worst {}
    foreach item $centres {
        lassign $item name centre
        foreach clock {clk reg_clk} {
            set best ""
            foreach leaf $leaves {
                lassign $leaf leaf_name root place loads
                if {$root ne $clock} continue
                set distance [spare_distance $centre $place]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_name $loads] }
            }
            if {$best eq ""} { error "eco2: no $clock leaf has room for another load" }
            lassign $best distance leaf_name loads
            puts $channel [format "%s %s %s %d %.1f" $name $clock $leaf_name $loads $distance]
            if {![dict exists $worst $clock] || $distance > [dict get $worst $clock]} { dict set worst $clock $distance }
        }
    }
    close $channel
    dict for {clock distance} $worst {
        puts [format "eco2: every group has a %s leaf with room for another load within %.1f um, list in %s" $clock $distance $path]
    }
}

# Worst distance from a sample to its nearest group along the axes, as a wire runs
proc spare_worst_manhattan {samples groups} {
    set worst 0.0
    foreach sample $samples {
        set nearest ""
        foreach group $groups {
            set place [lindex $group 1]
            set distance [expr {abs([lindex $sample 0] - [lindex $place 0]) + abs([lindex $sample 1] - [lindex $place 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}
