# Bad input for the flat timing check: the sample clock at half its period
create_clock -name clk -period 4.34 [get_ports clk]
