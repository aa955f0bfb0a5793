#!/usr/bin/env tclsh
# Equivalence of a layout netlist with the RTL

proc setting {name default} {
    global env
    expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : $default}
}

proc fail {message} {
    puts stderr "eqcheck: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set top [setting EQCHECK_TOP jtp]
set netlist [setting EQCHECK_NETLIST build/place/jtp_placed.v]
set hints [setting EQCHECK_HINTS build/synth/hints]
set rtl [setting EQCHECK_RTL [lsort [glob rtl/*.v]]]
set work [setting EQCHECK_DIR build/eqcheck]
set budget [setting EQCHECK_BUDGET_S 3600]
set platform [setting FLOW_HOME ""]/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $platform/lib/${memory}_slow_1p08V_125C.lib
}
foreach path [concat $netlist $hints $libraries] {
    if {![file exists $path]} { fail "missing $path" }
}

# Work in the real folder, since the checker refuses a path through a link
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]
puts "eqcheck: working in $work"

# Write the reference without the scan outputs, which the RTL ties low and the chains drive after stitching
set reference_command [list gatesyn ref --top $top -o $work/in/ref.v --findings $work/in/ref.findings --remove-port scan_out]
foreach library $libraries { lappend reference_command --lib $library }
puts "eqcheck: writing the reference from [llength $rtl] sources"
if {[catch {exec {*}$reference_command {*}$rtl 2>@stderr} message]} { fail "the reference was not written: $message" }

# Copy the netlist without the scan outputs
set text [read_text $netlist]
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M|\mscan_out\s*,} $header "" header]} { fail "$netlist has no port scan_out" }
set text $header[string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text]} { fail "$netlist does not declare scan_out\[7:0\]" }
write_text $work/in/net.v $text
file copy $hints $work/in/hints

# Write the job
set job "input_paths:\n"
append job "  - \['in/ref.v', 'in/ref.v.boxes'\]\n"
append job "  - \['in/net.v', 'in/ref.v.boxes'\]\n"
append job "verilog_design1_top: '$top'\n"
append job "verilog_design2_top: '$top'\n"
append job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]\n"
append job "mode: replace\n"
append job "golden_x: free\n"
append job "coarse_cells: true\n"
append job "clock: \['clk', 'reg_clk'\]\n"
append job "hints: \['in/hints'\]\n"
# Compare in functional mode, since the RTL has no scan chains.
append job "constants: {scan_en: 0}\n"
# Pulses between the two clocks are not judged here. The crossing check of sign-off covers them.
append job "control_rule: off\n"
# Synthesis adds clock gates, which the reference holds as register enables.
append job "clock_gates: as_enables\n"
append job "budget_wall_s: $budget\n"
append job "threads: 4\n"
append job "report_json: report.json\n"
append job "log_file: eqcheck.log\n"
write_text $work/job.yaml $job

# Run the check, which passes only on exit 0
puts "eqcheck: comparing $netlist with the RTL"
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    set status [lindex [dict get $options -errorcode] 2]
    if {$status eq ""} { set status 5 }
}
if {$status != 0} {
    puts stderr "eqcheck: FAIL (exit $status), see $work/eqcheck.log"
    exit 1
}
puts "eqcheck: PASS"
