# str_top clock tree and timing repair

source flow/str_top/cts_settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/3_place.odb
foreach {corner lib} $partition_libs {
  read_liberty -corner $corner $lib
}
set test_inputs_free 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
set_routing_layers -signal $signal_layers

# clock tree
# The partitions' clock pins are sinks whose own tree, from max and
# min_clock_tree_path in their views, counts towards their latency, so the
# top's registers are balanced against the partitions' flops.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# a grade's own step on the built tree (clock_tree_hook in its settings)
if {[info exists clock_tree_hook]} {
  source $clock_tree_hook
}

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $func_sdc

# electrical repair, then setup at the slow corner and hold at the fast one
# Hold into the banks' address and data pins reads worse on routed wires
# than on the placement, so every hold path keeps a margin.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# scan enable tree
set enable_net [get_nets -of_objects [get_ports scan_en]]
set enable_loads [llength [get_pins -of_objects $enable_net -filter "direction == input"]]
puts "cts: scan_en drives $enable_loads pins directly"
if {$enable_loads > $clock_cluster_size} {
  error "scan_en has no buffer tree"
}

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def

# report
set report $layout_dir/4_cts_timing.rpt
estimate_parasitics -placement
report_design_area
report_clock_latency -clock clk -corner slow -include_internal_latency -digits 3 > $report
report_clock_latency -clock clk -corner fast -include_internal_latency -digits 3 >> $report

# balance against the partitions
# The mean clock arrival at the top's registers against that at each
# partition's clock pin, midway between early and late. The views' own tree
# comes on top of the latter.
foreach corner {slow fast} {
  set arrivals {}
  foreach pin [get_pins u_part*/clk] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend arrivals [format %.3f [expr {($early + $late) / 2}]]
  }
  puts [format "cts: %s corner, registers at %.3f ns on average, partition clock pins at %s ns" \
    $corner [mean_clock_arrival clk $corner] [join $arrivals ", "]]
}
puts [format "cts: worst setup slack %.3f ns, total negative slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -corner slow -through [get_pins -filter "direction == output" u_part*/*] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -corner slow -to [get_pins -filter "direction == input" u_part*/*] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
