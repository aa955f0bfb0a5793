# jtp functional mode

set core_period 9.765625
set register_period 40.0

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
# The layout flow sets ::scan_enable_free to 1 and leaves scan_en free, so that its hold repair also sees the shift paths. Sign-off and synthesis hold it low.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Scan shift is off, so every scan flop loads its functional data and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}
# Test mode is off, so both resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# SRAM read outputs
# The SRAM views give A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF at the end of their own load tables. Set the limit here, so that repair and sign-off hold these pins to it.
set_max_capacitance 0.064 [get_pins {u_*.gen_macro.u_macro/A_DOUT[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# West: channel estimates
set_input_delay {*}$core_clock -max 3.9 [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {est_valid est_last est_data[*]}]
set_output_delay {*}$core_clock -max 3.9 [get_ports est_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports est_ready]

# West: symbols
set_input_delay {*}$core_clock -max 4.9 [get_ports {sym_valid sym_last sym_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {sym_valid sym_last sym_data[*]}]
set_output_delay {*}$core_clock -max 4.9 [get_ports sym_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sym_ready]

# East: front-end strobes
set_input_delay {*}$core_clock -max 3.9 [get_ports {fe_chip_strobe fe_slot_strobe}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fe_chip_strobe fe_slot_strobe}]

# East: chip output
set_output_delay {*}$core_clock -max 5.3 [get_ports {chip_valid chip_slot_ready chip_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {chip_valid chip_slot_ready chip_data[*]}]

# North: register port
set_input_delay {*}$register_clock -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# North: test ports, a quarter of the core period
set test_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core_clock -max $test_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_clock -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n is asynchronous and reaches only the asserting side of the core reset synchronizer. Bound it to one core period so that assertion reaches both stages together.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's second stage covers its release, so no hold check applies to the raw reset.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and reaches only the register-port reset synchronizer. Bound it like rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The synchronizer's second stage covers its release, so no hold check applies to the raw reset.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The request crosses by a two-stage synchronizer while address and write data are held stable. Bound the path to one core period so that the held words settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge crosses by a two-stage synchronizer while read data are held stable. Bound the path to one core period for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so hold between them has no meaning. The synchronizers handle metastability.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning. The synchronizers handle metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
