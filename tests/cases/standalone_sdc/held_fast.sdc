# constraints as held at the fast corner
current_design block
create_clock -name clk -period 8.680000 [get_ports {clk}]
set_input_delay 5.208000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.state[1]$_DFF_PP0_/CLK}] [get_ports {data_in}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core.state[1]$_DFF_PP0_/CLK}] [get_ports {data_in}]
set_output_delay 5.208000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.state[1]$_DFF_PP0_/CLK}] [get_ports {data_out}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core.state[1]$_DFF_PP0_/CLK}] [get_ports {data_out}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {u_core.state[1]$_DFF_PP0_/CLK}] [get_ports {both}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 8.680000
