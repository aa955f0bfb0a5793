# Idle against full-load power

proc setting {name default} {
    global env
    expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : $default}
}

proc fail {message} {
    puts "idle_power: FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} { fail "no file $path" }
    return $path
}

set design jtp
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [setting POWER_CORNER typ_1p20V_25C]
set netlist [setting POWER_NETLIST build/place/jtp_placed.v]
set def [setting POWER_DEF ""]
set spef [setting POWER_SPEF ""]
set sdc [need_file [setting POWER_SDC constraints/jtp_func.sdc]]
set scope [setting POWER_SCOPE jtp_tb/dut]
set idle_saif [need_file [setting POWER_IDLE_SAIF build/checks/power/idle.saif]]
set load_saif [need_file [setting POWER_LOAD_SAIF build/checks/power/workload.saif]]
set limit_pct [setting POWER_LIMIT_PCT 15.0]
set min_annotated_pct [setting POWER_MIN_ANNOTATED_PCT 95.0]
set report_dir [setting POWER_REPORT_DIR build/checks/power]
set tech_dir [setting TECH_DIR build/tech]
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
file mkdir $report_dir
set_thread_count 4

# Read the cells at the power corner
read_liberty [need_file $platform/lib/sg13g2_stdcell_${corner}.lib]
foreach memory $memories {
    read_liberty [need_file $platform/lib/${memory}_${corner}.lib]
}

# Read the design, placed where a DEF is given
if {$def ne ""} {
    read_lef [need_file $platform/lef/sg13g2_tech.lef]
    read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
    foreach memory $memories {
        read_lef [need_file $platform/lef/$memory.lef]
    }
    read_def [need_file $def]
    puts "idle_power: design from $def"
} else {
    read_verilog [need_file $netlist]
    link_design $design
    puts "idle_power: design from $netlist, no wires"
}
read_sdc $sdc

# Estimate wires from the placement, or read extracted parasitics
if {$spef ne ""} {
    read_spef [need_file $spef]
    puts "idle_power: parasitics from $spef"
} elseif {$def ne ""} {
    set layer_rc $tech_dir/layer_rc.tcl
    if {![file exists $layer_rc]} {
        set layer_rc $platform/setRC.tcl
    }
    source $layer_rc
    estimate_parasitics -placement
    puts "idle_power: wires estimated from the placement with $layer_rc"
}

# Group powers in watts: total, sequential, combinational, clock, macro, pad, each as internal, switching, leakage, total
proc group_powers {} {
    set values [sta::design_power [sta::cmd_scene]]
    set groups {}
    foreach group {total sequential combinational clock macro pad} index {3 7 11 15 19 23} {
        dict set groups $group [lindex $values $index]
    }
    return $groups
}

# Count the pins that the activity file reaches
proc annotated_pct {report_file} {
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    set annotated 0
    set unannotated 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
            incr unannotated $count
        } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
            incr annotated $count
        }
    }
    if {$annotated + $unannotated == 0} { fail "cannot read $report_file" }
    expr {100.0 * $annotated / ($annotated + $unannotated)}
}

proc run_activity {name saif scope report_dir min_pct} {
    puts "idle_power: $name activity from $saif"
    read_saif -scope $scope $saif
    report_activity_annotation > $report_dir/${name}_annotation.txt
    set covered [annotated_pct $report_dir/${name}_annotation.txt]
    puts [format "idle_power: %s: %.1f%% of pins annotated" $name $covered]
    if {$covered < $min_pct} {
        fail [format "%s activity reaches %.1f%% of pins, at least %.0f%% needed" $name $covered $min_pct]
    }
    report_power > $report_dir/${name}_power.txt
    report_power -highest_power_instances 20 > $report_dir/${name}_instances.txt
    set groups [group_powers]
    set cell_power [expr {[dict get $groups total] - [dict get $groups macro]}]
    puts [format "idle_power: %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
        $name [expr {1e3 * $cell_power}] [expr {1e3 * [dict get $groups sequential]}] \
        [expr {1e3 * [dict get $groups combinational]}] [expr {1e3 * [dict get $groups clock]}] \
        [expr {1e3 * [dict get $groups macro]}]]
    return $cell_power
}

set idle_power [run_activity idle $idle_saif $scope $report_dir $min_annotated_pct]
set load_power [run_activity workload $load_saif $scope $report_dir $min_annotated_pct]
if {$load_power <= 0.0} { fail "no full-load power" }

set ratio_pct [expr {100.0 * $idle_power / $load_power}]
set verdict [expr {$ratio_pct <= $limit_pct ? "PASS" : "MISS"}]
set summary [format "idle %.3f mW, full load %.3f mW, idle is %.1f%% of full load, limit %.0f%%: %s" \
    [expr {1e3 * $idle_power}] [expr {1e3 * $load_power}] $ratio_pct $limit_pct $verdict]
puts "idle_power: $summary"
puts [format "FIGURE idle_power_pct %.1f" $ratio_pct]
set channel [open $report_dir/summary.txt w]
puts $channel $summary
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
