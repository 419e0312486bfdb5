# CLOCKS
# The tester drives both clocks from one source in shift, so paths between them are timed as ordinary paths. This covers the chain that passes from host_clk flops to clk flops through its lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held high in shift, so every flop loads its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS
set core_inputs [get_ports {cmd_valid cmd_hdr[*] cmd_payload[*] rsp_ready hw_credit ack_valid ack_tag[*] scan_en scan_in[*]}]
set core_outputs [get_ports {cmd_credit rsp_valid rsp_data[*] hw_valid hw_addr[*] hw_data[*] hw_tag[*] scan_out[*]}]
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# HOST PORTS
set host_inputs [get_ports {db_valid db_data[*]}]
set_input_delay {*}$host_reference -max 3000 $host_inputs
set_input_delay {*}$host_reference -min 0 $host_inputs
set_output_delay {*}$host_reference -max 3000 [get_ports db_ready]
set_output_delay {*}$host_reference -min 0 [get_ports db_ready]

# RESETS
set_input_delay {*}$core_reference -max 3000 [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
set_input_delay {*}$host_reference -max 3000 [get_ports host_rst_n]
set_input_delay {*}$host_reference -min 0 [get_ports host_rst_n]
# The core reset pin stays asynchronous under test and feeds only the first stages of its two synchronizers, one in clk and one in host_clk, so its paths are bounded by one shift period instead of being timed to either clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The core reset synchronizers resolve a reset edge that lands near their clock, so hold from the raw pin is not checked.
set_false_path -hold -from [get_ports rst_n]
# The host reset pin stays asynchronous under test and feeds only the first stage of its synchronizer, so its path is bounded by one shift period instead of being timed to host_clk.
set_max_delay -ignore_clock_latency -from [get_ports host_rst_n] 10000
# The host reset synchronizer resolves a reset edge that lands near the clock, so hold from the raw pin is not checked.
set_false_path -hold -from [get_ports host_rst_n]
