# Whitethroat-STR partition, 128 MHz grade, functional mode
#
# The grade differs from the 115.2 MHz partition in its sample period
# alone, which is set here once; every budget below comes from it.

# clock
set period 7.8125
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test inputs
# Functional operation holds test_mode low. Layout holds it too, as the top
# does, so that no test-only path is timed or repaired as a functional one.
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
# Timing views of the partition are written with no driving cells
# (no_port_drivers set before this file is read), because a view would
# count the cell into every arc.
if {!([info exists ::no_port_drivers] && $::no_port_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Every port runs from a flop of the partition to a flop or bank of the top,
# or the other way. The top's side holds the spine wires (up to 2.8 mm,
# about 1.1 ns repeated) and gets 60% of the period, 4.688 ns. The
# partition keeps 40%, which leaves 7.8125 - 4.688 - 0.26 = 2.87 ns from
# flop to pin or pin to flop. Budgets count from the mean clock arrival at
# the registers.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set port_budget [expr {0.6 * $period}]

# bank reads
set_output_delay {*}$sample_clock -max $port_budget [get_ports {bk0_rd_en bk0_rd_addr* bk1_rd_en bk1_rd_addr*}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {bk0_rd_en bk0_rd_addr* bk1_rd_en bk1_rd_addr*}]
set_input_delay {*}$sample_clock -max $port_budget [get_ports {bk0_rd_data* bk1_rd_data*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {bk0_rd_data* bk1_rd_data*}]

# sample notify and coarse-timing load
set_input_delay {*}$sample_clock -max $port_budget [get_ports {sn_* ct_*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {sn_* ct_*}]

# register relay
set_input_delay {*}$sample_clock -max $port_budget [get_ports {rr_valid rr_write rr_addr* rr_wdata*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {rr_valid rr_write rr_addr* rr_wdata*}]
set_output_delay {*}$sample_clock -max $port_budget [get_ports {rr_rvalid rr_rdata*}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {rr_rvalid rr_rdata*}]

# symbols
set_input_delay {*}$sample_clock -max $port_budget [get_ports sym_ready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$sample_clock -max $port_budget [get_ports {sym_valid sym_carrier* sym_soft* sym_first}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {sym_valid sym_carrier* sym_soft* sym_first}]

# skirt links
set_input_delay {*}$sample_clock -max $port_budget [get_ports {skirt_lo_in_* skirt_hi_in_*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {skirt_lo_in_* skirt_hi_in_*}]
set_output_delay {*}$sample_clock -max $port_budget [get_ports {skirt_lo_out_* skirt_hi_out_*}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {skirt_lo_out_* skirt_hi_out_*}]

# The reset comes from the synchronizer flop of the top, so its release is
# timed like any other port and recovery is checked at every flop.
set_input_delay {*}$sample_clock -max $port_budget [get_ports rst_n]
set_input_delay {*}$sample_clock -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$sample_clock -max $port_budget [concat [get_ports scan_in*] $test_inputs]
set_input_delay {*}$sample_clock -min 0.0 [concat [get_ports scan_in*] $test_inputs]
set_output_delay {*}$sample_clock -max $port_budget [get_ports scan_out*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports scan_out*]
