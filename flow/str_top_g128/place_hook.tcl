# str_top 128 MHz grade, after global placement: the banks' capture flops
# beside their data pins, just clear of the rows' halo

source flow/common/macro_reads.tcl
puts "place: [place_capture_flops $read_memory_cells $row_halo_y] capture flops at the banks' data pins"
