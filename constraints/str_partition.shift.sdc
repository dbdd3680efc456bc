# Whitethroat-STR partition, scan shift mode

# clock
set shift_period 40.000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test inputs
# Shift holds test_mode high, as the top does.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high: every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# drive and load
# Timing views of the partition are written with no driving cells
# (no_port_drivers set before this file is read), because a view would
# count the cell into every arc.
if {!([info exists ::no_port_drivers] && $::no_port_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Every port budget is 40% of the shift period, counted from the mean
# clock arrival at the registers.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set port_budget [expr {0.4 * $shift_period}]

# data and scan ports
set port_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n test_mode scan_en}]]
set_input_delay {*}$sample_clock -max $port_budget $port_inputs
set_input_delay {*}$sample_clock -min 0.0 $port_inputs
set_output_delay {*}$sample_clock -max $port_budget [all_outputs]
set_output_delay {*}$sample_clock -min 0.0 [all_outputs]

# reset
# In test mode the top passes its reset port straight through to this one,
# so the reset is asserted asynchronously. It gets the port budget as a
# bound and no hold check.
set_max_delay -ignore_clock_latency $port_budget -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
