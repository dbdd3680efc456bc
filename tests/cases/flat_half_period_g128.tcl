# Bad input for the grade's flat timing check: the sample clock at half the
# grade's period
create_clock -name clk -period 3.906 [get_ports clk]
