# str_top 128 MHz grade, on the built tree: each bank clocked a leaf
# buffer or more ahead of its capture flops

source flow/common/macro_reads.tcl
puts "cts: [clock_memories_early $early_clock_memory_cells $clock_cluster_size] bank clock pins moved ahead of their capture flops"
