# Floorplan of jtp

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
set_thread_count $thread_count
file mkdir $floorplan_dir

# Read the design
read_cells
read_timing
read_verilog $netlist
link_design $design
read_constraints $func_sdc
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the macro and scanned cell area
# Each flop counts at the area of its scan twin, which replaces it after the floorplan.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: macros %.0f um2, scanned cells %.0f um2" $macro_area $cell_area]

# Size the die
# Solve (w - 2m)(h - 2m) = A with w = r h for the die, then round the core to whole rows and sites.
set core_target [expr {($macro_area + $cell_area) / $target_utilization}]
set margin2 [expr {2.0 * $core_margin}]
set a $aspect_ratio
set b [expr {-$margin2 * ($aspect_ratio + 1.0)}]
set c [expr {$margin2 * $margin2 - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {round(($die_height - $margin2) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
# Take the core as given where a level holds the outline of an earlier release
if {[info exists fixed_core_size]} {
    lassign $fixed_core_size core_width core_height
}
set die_width [expr {$core_width + $margin2}]
set die_height [expr {$core_height + $margin2}]

# Put the core on the row and site grid, which counts from the origin, and the die exactly one margin outside it.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_area [list [expr {$core_left - $core_margin}] [expr {$core_bottom - $core_margin}] \
    [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area $die_area \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_file
set_routing_layers -signal $signal_layers

# Find the macros
foreach wrapper {u_est0 u_est1 u_sym0 u_sym1 u_factor u_resp0 u_resp1} {
    set macro($wrapper) [wrapper_macro $wrapper]
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size $macro(u_est0)] west_width est_height
lassign [macro_size $macro(u_sym0)] - sym_height
lassign [macro_size $macro(u_factor)] east_width factor_height
lassign [macro_size $macro(u_resp0)] - resp_height

# Split the east column
# The column holds three macros, and its free height goes to the response channel and the factor band.
set east_free [expr {$core_height - $factor_height - 2.0 * $resp_height}]
set resp_channel [expr {floor($east_free * $resp_channel_share / $row_height) * $row_height}]
set factor_band [expr {$east_free - $resp_channel}]
set west_free [expr {$core_height - 2.0 * $est_height - 2.0 * $sym_height - $est_channel - $sym_channel}]
puts [format "floorplan: west column %.2f um free between the pairs, east column factor band %.2f um, response channel %.2f um" \
    $west_free $factor_band $resp_channel]
if {$west_free < 4.0 * $macro_halo || $factor_band < 4.0 * $macro_halo} {
    error "the core is too low for the macro columns"
}

# Place the macros
# Every macro has its pins on the bottom edge in R0, so an R0 macro faces south and an MX macro faces north.
set east_left [expr {$core_right - $east_width}]
set location(u_est0) [list $core_left [expr {$core_top - $est_height}] R0]
set location(u_est1) [list $core_left [expr {$core_top - 2.0 * $est_height - $est_channel}] MX]
set location(u_sym1) [list $core_left $core_bottom MX]
set location(u_sym0) [list $core_left [expr {$core_bottom + $sym_height + $sym_channel}] R0]
set location(u_factor) [list $east_left [expr {$core_top - $factor_height}] R0]
set location(u_resp1) [list $east_left $core_bottom MX]
set location(u_resp0) [list $east_left [expr {$core_bottom + $resp_height + $resp_channel}] R0]
foreach wrapper [array names location] {
    lassign $location($wrapper) x y orientation
    place_macro -macro_name [$macro($wrapper) getName] -location [list $x $y] -orientation $orientation -exact
    $macro($wrapper) setPlacementStatus FIRM
}

# Check the macros
set grid [[$db getTech] getManufacturingGrid]
set placed {}
foreach wrapper [lsort [array names location]] {
    set inst $macro($wrapper)
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $location($wrapper) x y orientation
    if {[$inst getOrient] ne $orientation} {
        error "$wrapper is [$inst getOrient], not $orientation"
    }
    if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
        error "$wrapper is not at $x $y"
    }
    foreach value $corners {
        if {$value % $grid} { error "$wrapper is off the manufacturing grid" }
    }
    lassign $corners x1 y1 x2 y2
    if {$x1 < round($core_left * $dbu) || $y1 < round($core_bottom * $dbu) ||
        $x2 > round($core_right * $dbu) || $y2 > round($core_top * $dbu)} {
        error "$wrapper lies outside the core"
    }
    foreach other $placed {
        lassign $other name ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            error "$wrapper overlaps $name"
        }
    }
    lappend placed [list $wrapper {*}$corners]
    puts [format "floorplan: %-8s %-32s %s at %.2f %.2f" $wrapper [[$inst getMaster] getName] $orientation \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
# Pins stand only where no macro backs onto the edge, so that each reaches logic without crossing a macro.
# The stream ports enter the channels that their memories face, so that their write data runs along the channel and
# never round the end of a macro column.
set est_low [expr {[lindex $location(u_est1) 1] + $est_height + $macro_halo}]
set est_high [expr {[lindex $location(u_est0) 1] - $macro_halo}]
set sym_low [expr {[lindex $location(u_sym1) 1] + $sym_height + $macro_halo}]
set sym_high [expr {[lindex $location(u_sym0) 1] - $macro_halo}]
set resp_low [expr {$core_bottom + $resp_height + $macro_halo}]
set resp_high [expr {[lindex $location(u_resp0) 1] - $macro_halo}]
set north_low [expr {$core_left + $west_width + $macro_halo}]
set north_high [expr {$east_left - $macro_halo}]

proc ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}
set scan_pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region [format "left:%.2f-%.2f" $est_low $est_high] -pin_names [ports {est_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $sym_low $sym_high] -pin_names [ports {sym_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $resp_low $resp_high] -pin_names [ports {chip_* fe_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_low $north_high] \
    -pin_names [ports {reg_* clk rst_n test_mode scan_en}]
# Keep each chain's two pins together and the chains in order from west to east, to match the stitching.
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_low $north_high] -pin_names $scan_pairs
set_io_pin_constraint -pin_names $scan_pairs -group -order
set leftover [ports {*}]
foreach pattern {est_* sym_* chip_* fe_* reg_* clk rst_n test_mode scan_*} {
    set leftover [lsearch -all -inline -not -glob $leftover $pattern]
}
if {[llength $leftover]} {
    error "ports without a side: $leftover"
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -exclude bottom:*

# Swap in the scan flops before the grid is built
scan_swap

# Build the power grid
source $flow_dir/pdn.tcl

# Save the floorplan
write_db $floorplan_dir/$design.odb
write_def $floorplan_dir/$design.def
write_verilog $floorplan_dir/$design.v
report_design_area
