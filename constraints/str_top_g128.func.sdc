# Whitethroat-STR top, 128 MHz grade, functional mode
#
# The grade differs from the 115.2 MHz top in its sample period alone,
# which is set here once; the scan budget and the bounds of the reset and
# register-port crossings come from it. The external delays of the sample,
# symbol and register ports are the specification's, in ns, as at 115.2 MHz.

set period 7.8125

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_reg -period 20.000 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test inputs
# Functional operation holds test_mode low: reset synchronizers are in circuit.
# Layout holds it too, because a free test_mode opens recovery paths through
# the reset bypass that functional operation never has.
set_case_analysis 0 [get_ports test_mode]
# Layout leaves scan_en free (test_inputs_free set before this file is read),
# so that shift paths get hold repair and scan_en gets a buffer tree.
if {[info exists ::test_inputs_free] && $::test_inputs_free} {
    set test_inputs [get_ports scan_en]
} else {
    set test_inputs {}
    # Functional operation holds scan_en low: flops load their functional data.
    set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# sample input
set_input_delay {*}$sample_clock -max 3.5 [get_ports {smp_valid smp_i* smp_q* smp_first smp_start smp_last}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {smp_valid smp_i* smp_q* smp_first smp_start smp_last}]
set_output_delay {*}$sample_clock -max 3.5 [get_ports smp_ready]
set_output_delay {*}$sample_clock -min 0.0 [get_ports smp_ready]

# symbol output
set_input_delay {*}$sample_clock -max 3.9 [get_ports sym_ready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$sample_clock -max 3.9 [get_ports {sym_valid sym_carrier* sym_soft* sym_first}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {sym_valid sym_carrier* sym_soft* sym_first}]

# register port
set_input_delay {*}$register_clock -max 9.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan ports, 40% of the sample period outside; chain 19 holds the clk_reg flops
set scan_budget [expr {0.4 * $period}]
set sample_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[19]}]]
set sample_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]
set_input_delay {*}$sample_clock -max $scan_budget [concat $sample_scan_in $test_inputs]
set_input_delay {*}$sample_clock -min 0.0 [concat $sample_scan_in $test_inputs]
set_output_delay {*}$sample_clock -max $scan_budget $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_input_delay {*}$register_clock -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_clock -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[19]}]

# resets
# Both resets are asserted asynchronously and reach only their synchronizers,
# so they are bounded to one sample period and carry no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# clk and clk_reg crossings
# The register port crosses through two-flop synchronizers with held data
# behind them. One sample period bounds the skew between a held word and
# its synchronized request, well inside the two cycles the request takes.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
