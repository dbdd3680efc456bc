# Whitethroat-STR top, scan shift mode

# clocks
set shift_period 40.000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test inputs
# Shift holds test_mode high: the reset synchronizers pass the reset ports through.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high: every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port budget is 40% of the shift period, counted from the mean
# clock arrival at the registers.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]
set port_budget [expr {0.4 * $shift_period}]

# sample clock ports; chain 19 holds the clk_reg flops
set sample_inputs [get_ports {smp_valid smp_i* smp_q* smp_first smp_start smp_last sym_ready}]
set sample_inputs [concat $sample_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[19]}]]]
set sample_outputs [get_ports {smp_ready sym_valid sym_carrier* sym_soft* sym_first}]
set sample_outputs [concat $sample_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]]
set_input_delay {*}$sample_clock -max $port_budget $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_output_delay {*}$sample_clock -max $port_budget $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

# register clock ports
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[19]}]
set_input_delay {*}$register_clock -max $port_budget $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max $port_budget $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# resets
# In test mode each reset port reaches the clear pin of every flop of its
# domain through the synchronizer bypass. Its assertion is asynchronous, so
# it gets the port budget as a bound and no hold check.
set_max_delay -ignore_clock_latency $port_budget -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# clk and clk_reg crossings
# The two clocks stay asynchronous in shift. Functional crossings carry no
# scan data, so one shift period bounds them and they carry no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
