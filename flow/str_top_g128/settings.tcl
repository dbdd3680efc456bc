# str_top 128 MHz grade: settings over those of the released top
#
# Read after each of the released top's settings files (GRADE_SETTINGS), so
# everything not named here is as released: floorplan rules, pins, grid,
# scan, spares, repair margins, routing and the ECO stage's hold margins.

set netlist build/str_top_g128/synth/str_top.v
set func_sdc constraints/str_top_g128.func.sdc
set layout_dir build/str_top_g128/layout
file mkdir $layout_dir

# the grade's partition
set partition_lef build/str_partition_g128/layout/str_partition.lef
set partition_libs {
  slow build/str_partition_g128/layout/str_partition_slow.lib
  fast build/str_partition_g128/layout/str_partition_fast.lib
}

# The released spine of 262 rows: the same die, partition places, banks,
# pins and grid (plan, 128 MHz grade).
set fixed_spine_rows 262

# Bank reads: capture flops at the banks' data pins, and each bank clocked
# a leaf buffer ahead of them (plan, 128 MHz grade).
set read_memory_cells [list $bank_cell]
set early_clock_memory_cells [list $bank_cell]
set place_hook flow/str_top_g128/place_hook.tcl
set clock_tree_hook flow/str_top_g128/clock_tree_hook.tcl

# The routed repair is given the slow corner's 12% on the wires'
# capacitance, as in the grade's partition.
set routed_fill_share 0.012
