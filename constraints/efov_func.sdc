set constraints_dir [file dirname [info script]]

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $constraints_dir efov_grade.sdc]

# mission mode holds the test controls low: clock gates follow their enables, reset synchronizers are in use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# frame input, west edge, scan converter adjacent
set core_outside [at_mean_arrival clk]
set frame_inputs [get_ports {in_valid in_data[*] in_sof in_eol}]
set_input_delay {*}$core_outside -max 4.0 $frame_inputs
set_input_delay {*}$core_outside -min 0.0 $frame_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# tile output and interrupt, east edge, memory interface across the die
set tile_outputs [get_ports {tile_valid tile_data[*] tile_addr[*] tile_last irq}]
set_input_delay {*}$core_outside -max 5.0 [get_ports tile_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tile_ready]
set_output_delay {*}$core_outside -max 5.0 $tile_outputs
set_output_delay {*}$core_outside -min 0.0 $tile_outputs

# register port, south edge
set port_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_outside -max 9.0 $register_inputs
set_input_delay {*}$port_outside -min 0.0 $register_inputs
set_output_delay {*}$port_outside -max 9.0 $register_outputs
set_output_delay {*}$port_outside -min 0.0 $register_outputs

# scan inputs, south edge, free to toggle in mission mode; chain 7 holds the reg_clk flops
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$port_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[7]}]

# request and acknowledge cross through synchronizers and the held address and data follow as
# qualified data, so each crossing is bounded to one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound from the register port into the core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# nor in the other direction
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets, asserted asynchronously and released through synchronizers
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$port_outside 0.0 [get_ports reg_rst_n]
# an asynchronous input keeps only a bound of one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# the synchronizers absorb the release, so the removal check carries no meaning
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# macro self-test enables
# A_BIST_EN has no timing arc in the macros' Liberty, so its paths would end unconstrained. Each is
# bounded to one core period from its channel register instead.
set_max_delay 10.0 -to [get_pins */A_BIST_EN]
