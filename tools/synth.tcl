# jtp synthesis

proc setting {name default} {
    global env
    expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : $default}
}

set top [setting SYNTH_TOP jtp]
set rtl [setting SYNTH_RTL [lsort [glob rtl/*.v]]]
set sdc [setting SYNTH_SDC constraints/jtp_func.sdc]
set tech_dir [setting TECH_DIR build/tech]
set out_dir [setting SYNTH_DIR build/synth]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $out_dir

# Read the cell lists of the technology set-up
source $tech_dir/tech.tcl
puts "synth: [llength $rtl] sources, constraints $sdc"

# Read the slow corner, cells first since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $platform/lib/${memory}_slow_1p08V_125C.lib
}
set_dont_use [concat $tech_dont_use $tech_synthesis_dont_use]

# Estimate wires from the kit's layers
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

read_rtl -top $top {*}$rtl

# Keep every register of the RTL under its own name and polarity, so that the netlist can be compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high $tech_tie_high -low $tech_tie_low
set_clock_gating -cells $tech_clock_gate -min_bits 8
set_thread_count 4

# Lengthen register-to-register paths by 5% beyond the derate of the constraints. The flow loses time between synthesis and global routing, and this margin costs about 1% of area.
set_layout_estimate -figures {derate 0.05}

read_sdc -read_dir /opt/signoff $sdc

puts "synth: synthesizing $top"
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.raw.v
write_register_record $out_dir/registers.tsv
file delete -force $out_dir/hints
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Connect the test enable of inferred clock gates to scan_en, because synthesis ties it low and those gates would stop their registers during shift.
set channel [open $out_dir/$top.raw.v]
set netlist [read $channel]
close $channel
set tied_low {}
foreach {all net} [regexp -all -inline {sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^)]+)\)} $netlist] {
    lappend tied_low [string trim $net]
}
set rewired 0
set edited ""
set start 0
foreach range [regexp -all -indices -inline "sg13g2_slgcp_1\\s+\\S+\\s*\\(\[^;\]*;" $netlist] {
    lassign $range first last
    set instance [string range $netlist $first $last]
    if {[regexp {\.SCE\(\s*([^)]*?)\s*\)} $instance -> net] && $net in $tied_low} {
        regsub {\.SCE\([^)]*\)} $instance {.SCE(scan_en)} instance
        incr rewired
    }
    append edited [string range $netlist $start [expr {$first - 1}]] $instance
    set start [expr {$last + 1}]
}
append edited [string range $netlist $start end]
set channel [open $out_dir/$top.v w]
puts -nonewline $channel $edited
close $channel
puts "synth: [regexp -all {sg13g2_slgcp_1\s} $netlist] clock gates, $rewired test enables moved from a tie cell to scan_en"
puts "synth: wrote $out_dir/$top.v"
