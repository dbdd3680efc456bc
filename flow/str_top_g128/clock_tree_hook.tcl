# str_top 128 MHz grade, on the built tree: each bank clocked a leaf buffer
# ahead of its capture flops

source flow/common/macro_reads.tcl
puts "cts: [clock_memories_early $read_memory_cells] bank clock pins moved up one level"
