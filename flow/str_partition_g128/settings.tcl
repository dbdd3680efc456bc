# str_partition 128 MHz grade: settings over those of the released partition
#
# Read after each of the released partition's settings files (GRADE_SETTINGS),
# so everything not named here is as released: floorplan rules, pin groups,
# grid, scan, spares, repair margins and routing.

set netlist build/str_partition_g128/synth/str_partition.v
set func_sdc constraints/str_partition_g128.func.sdc
if {![info exists ::env(LAYOUT_DIR)]} {
  set layout_dir build/str_partition_g128/layout
}
file mkdir $layout_dir

# The released outline: 3,512 sites by 217 rows and the margins, the same
# pins, macros and grid (plan, 128 MHz grade).
set fixed_die {1685.76 842.94}

# Memory reads: capture flops at the data pins of both memories, and the
# two-port skirt buffer clocked a leaf buffer or more ahead of them. The
# response table keeps its own leaf: it has over 1.5 ns to spare, and moved
# up its clock pin's slew came to 0.145 ns at the typical corner, near the
# 0.15 ns that sign-off allows.
set read_memory_cells [list $response_table_cell $skirt_buffer_cell]
set early_clock_memory_cells [list $skirt_buffer_cell]
set place_hook flow/str_partition_g128/place_hook.tcl
set clock_tree_hook flow/str_partition_g128/clock_tree_hook.tcl

# Sign-off times the slow corner at 1.12 times the extracted capacitance,
# and the routed repair reads it at the nominal. The repair is given 12% on
# the wires' capacitance (a fill share of 0.012), so that it mends the
# long, weakly driven nets that the slow corner finds, such as the register
# relay's read multiplexer.
set routed_fill_share 0.012
