# Bad input for flat timing: the clock tree of partition 0 as if built at a
# slower corner, with its cells' late delays twice as long.
set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_part0/*]
