# jtp scan shift mode

set shift_period 40.0

# Clocks
# The tester drives both clock ports from one 25 MHz shift clock, so clk and reg_clk are timed together and a chain may pass between their trees through a lockup latch.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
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

# Shift mode
# Scan shift is on, so every scan flop loads its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so both resets bypass their synchronizers and come straight from the tester.
set_case_analysis 1 [get_ports test_mode]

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
set budget [expr {0.25 * $shift_period}]

# Ports of the clk domain
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[*] est_valid est_last est_data[*] sym_valid sym_last sym_data[*] fe_chip_strobe fe_slot_strobe}]
set core_outputs [get_ports {scan_out[*] est_ready sym_ready chip_valid chip_slot_ready chip_data[*]}]
set_input_delay {*}$core_clock -max $budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports of the reg_clk domain
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max $budget $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max $budget $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
