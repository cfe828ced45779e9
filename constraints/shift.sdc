# Scan shift mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.38 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Host clock
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.38 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# Test pins
# Hold scan mode on, so that the synchronized resets are bypassed. Scan enable stays free and is timed on both
# clocks, because it switches every flop and clock gate between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# Grade
source constraints/grade.tcl

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Gate events
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 5.1 [get_ports {gate_*}]
set_input_delay {*}$core -min 0.0 [get_ports {gate_*}]

# Plant state
set_input_delay {*}$core -max 6.4 [get_ports {plant_*}]
set_input_delay {*}$core -min 0.0 [get_ports {plant_*}]

# Phase outputs
set_output_delay {*}$core -max 5.8 [get_ports {phase_*}]
set_output_delay {*}$core -min 0.0 [get_ports {phase_*}]

# Torque
set_output_delay {*}$core -max 6.4 [get_ports {torque_*}]
set_output_delay {*}$core -min 0.0 [get_ports {torque_*}]

# Core scan ports
set_input_delay {*}$core -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register port
set host [at_mean_arrival host_clk]
set_input_delay {*}$host -max 16.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$host -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$host -max 16.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Scan enable
set_input_delay {*}$core -max 4.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$host -max 4.0 -add_delay [get_ports scan_en]
set_input_delay {*}$host -min 0.0 -add_delay [get_ports scan_en]

# Host scan ports
set_input_delay {*}$host -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$host -max 0.0 [get_ports host_rst_n]
set_input_delay {*}$host -min 0.0 [get_ports host_rst_n]
# The host reset is asserted asynchronously and the core reset is sampled on both edges, each through its reset_sync,
# so only their delay to the synchronizers is bounded.
set_max_delay 12.82 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# The synchronizers take the release, so hold has no meaning on the raw reset.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# Clock relation
# The tester drives both clocks in phase from one source at 40 ns, so paths between them are timed as synchronous.
# Hold between the clocks is not checked, because no scan chain links them and their functional paths are not
# captured while scan_en is high.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
