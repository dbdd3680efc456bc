# str_top abstract for the chip: signal pins on the west edge, the TopMetal2
# supply straps as pins, and every layer in use blocked over the die

set start [clock milliseconds]
source flow/handoff/settings.tcl

read_lef $partition_layout/str_partition.lef
read_def $top_layout/final.def

set lef $handoff_dir/str_top.lef
write_abstract_lef -bloat_occupied_layers $lef
puts [format "handoff: %s, %d bytes, %.1f s" $lef [file size $lef] [expr {([clock milliseconds] - $start) / 1000.0}]]
