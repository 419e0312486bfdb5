# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held low in functional operation, so the scan multiplexers pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so it takes twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set host_reference [at_mean_arrival host_clk]

# COMMAND
set command_inputs [get_ports {cmd_valid cmd_hdr[*] cmd_payload[*]}]
set_input_delay {*}$core_reference -max 365 $command_inputs
set_input_delay {*}$core_reference -min 0 $command_inputs
set_output_delay {*}$core_reference -max 365 [get_ports cmd_credit]
set_output_delay {*}$core_reference -min 0 [get_ports cmd_credit]

# RESPONSE
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core_reference -max 365 $response_outputs
set_output_delay {*}$core_reference -min 0 $response_outputs
set_input_delay {*}$core_reference -max 365 [get_ports rsp_ready]
set_input_delay {*}$core_reference -min 0 [get_ports rsp_ready]

# HOST WRITE
set host_write_outputs [get_ports {hw_valid hw_addr[*] hw_data[*] hw_tag[*]}]
set_output_delay {*}$core_reference -max 455 $host_write_outputs
set_output_delay {*}$core_reference -min 0 $host_write_outputs
set_input_delay {*}$core_reference -max 455 [get_ports hw_credit]
set_input_delay {*}$core_reference -min 0 [get_ports hw_credit]

# ACKNOWLEDGMENT
set acknowledgment_inputs [get_ports {ack_valid ack_tag[*]}]
set_input_delay {*}$core_reference -max 455 $acknowledgment_inputs
set_input_delay {*}$core_reference -min 0 $acknowledgment_inputs

# DOORBELL
set doorbell_inputs [get_ports {db_valid db_data[*]}]
set_input_delay {*}$host_reference -max 450 $doorbell_inputs
set_input_delay {*}$host_reference -min 0 $doorbell_inputs
set_output_delay {*}$host_reference -max 450 [get_ports db_ready]
set_output_delay {*}$host_reference -min 0 [get_ports db_ready]

# SCAN
set_input_delay {*}$core_reference -max 365 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_reference -max 365 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core_reference -max 365 [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
set_input_delay {*}$host_reference -max 365 [get_ports host_rst_n]
set_input_delay {*}$host_reference -min 0 [get_ports host_rst_n]
# The core reset pin is asynchronous and feeds only the first stages of its two synchronizers, one in clk and one in host_clk, so its paths are bounded by one core period instead of being timed to either clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# The core reset synchronizers resolve a reset edge that lands near their clock, so hold from the raw pin is not checked.
set_false_path -hold -from [get_ports rst_n]
# The host reset pin is asynchronous and feeds only the first stage of its synchronizer, so its path is bounded by one host period instead of being timed to host_clk.
set_max_delay -ignore_clock_latency -from [get_ports host_rst_n] 1000
# The host reset synchronizer resolves a reset edge that lands near the clock, so hold from the raw pin is not checked.
set_false_path -hold -from [get_ports host_rst_n]

# DOORBELL CROSSING
# clk and host_clk are asynchronous. Paths from host_clk to clk carry the Gray write pointer and the flush handshake into two-stage synchronizers, and the FIFO words, which are read only after their pointer has been synchronized. The bound of one core period keeps the bits of a pointer within one cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk] 909
# Hold between the asynchronous clocks has no fixed edge to check against, and the synchronizers absorb a bit that changes near the capturing edge.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
# Paths from clk to host_clk carry the Gray read pointer and the flush handshake into two-stage synchronizers. The same bound keeps the bits of a pointer within one cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk] 909
# Hold between the asynchronous clocks has no fixed edge to check against, and the synchronizers absorb a bit that changes near the capturing edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
