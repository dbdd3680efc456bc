# str_partition 128 MHz grade, after global placement: the memories'
# capture flops beside their data pins

source flow/common/macro_reads.tcl
puts "place: [place_capture_flops $read_memory_cells $macro_halo] capture flops at the memories' data pins"
