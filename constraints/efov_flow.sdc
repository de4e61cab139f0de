source [file join [file dirname [info script]] efov_func.sdc]

# The flow times shift paths as well, so that the chains get hold repair: scan_en and test_mode stay
# free, and both arcs of every scan mux and reset bypass mux are timed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both modes hold test_mode constant, so no mode times a path from it; timed here as data it gave the
# flow a worst path (test_mode through the chain 7 output gate to scan_out[7]) that no mode has.
# ci_checks.tcl shows in each mode that no timed path starts at it.
set_false_path -from [get_ports test_mode]
# scan_en stays timed as data at the core clock, although neither mode times its change between shift
# and capture. Cut, it left the enable tree to slew repair alone, and the global routes had 56 pins over
# the slew limit, the worst the scan enable pins of read-data capture flops in the channels at 2.82 ns.

# scan ports at a quarter of the period, as in shift; chain 7 holds the reg_clk flops
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.5 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 2.5 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_input_delay {*}$port_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[7]}]
