# Whitethroat-STR squelch logic alone, functional mode. Only the ECO's
# synthesis of the module by itself reads this file; in the partition the
# squelch is timed by the partition's constraints.

# clock
set period 8.680
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every input is the output of a frozen register 0.4 to 2.1 mm away, and
# every output goes back to the gate in front of a frozen register. Each
# side gets 1.5 ns: about 0.5 ns clock to output or gate and setup, and
# 1.0 ns of repeated wire.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set wire_budget 1.5

# relay request and its read data
set_input_delay {*}$sample_clock -max $wire_budget [get_ports {request request_write request_address* request_data*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {request request_write request_address* request_data*}]
set_output_delay {*}$sample_clock -max $wire_budget [get_ports read_data*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports read_data*]

# job pipeline and the send check
set_input_delay {*}$sample_clock -max $wire_budget [get_ports {check_job* update_job*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {check_job* update_job*}]
set_output_delay {*}$sample_clock -max $wire_budget [get_ports send_drop]
set_output_delay {*}$sample_clock -min 0.0 [get_ports send_drop]

# carrier bursts, loop rate and coarse-timing load
set_input_delay {*}$sample_clock -max $wire_budget [get_ports {context_burst* rate_open* load_valid load_carrier*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {context_burst* rate_open* load_valid load_carrier*}]

# reset, from the partition's reset tree
set_input_delay {*}$sample_clock -max $wire_budget [get_ports rst_n]
set_input_delay {*}$sample_clock -min 0.0 [get_ports rst_n]
