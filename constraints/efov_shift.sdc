set constraints_dir [file dirname [info script]]

# clocks, both from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $constraints_dir efov_grade.sdc]

# shift holds every clock gate open and bypasses the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# every port 10 ns in and out; chain 7 holds the reg_clk flops
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_data[*] in_sof in_eol tile_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready tile_valid tile_data[*] tile_addr[*] tile_last irq scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set port_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$port_outside -max 10.0 $register_inputs
set_input_delay {*}$port_outside -min 0.0 $register_inputs
set_output_delay {*}$port_outside -max 10.0 $register_outputs
set_output_delay {*}$port_outside -min 0.0 $register_outputs

# the clocks stay asynchronous in shift, so the functional crossings keep their bound
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound from the register port into the core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# nor in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets, which reach their flops directly with the synchronizers bypassed
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$port_outside 0.0 [get_ports reg_rst_n]
# an asynchronous input keeps only a bound of one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# a reset is released only between shifts, so the removal check carries no meaning
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# test_mode holds every macro's A_BIST_EN at 0, so no path ends there and it needs no bound
