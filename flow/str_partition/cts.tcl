# str_partition clock tree, port buffers and timing repair

source flow/str_partition/finish_settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/3_place.odb
set test_inputs_free 1
read_sdc $func_sdc
source flow/common/parasitics.tcl

# port buffers
# The clock and the inputs under case analysis get none; scan_en's buffer
# becomes the root of its tree.
buffer_ports -inputs -outputs
detailed_placement

# clock tree through the carrier clock gates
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
# Hold into the SRAMs reads worse on routed wires than on the placement, so
# every hold path keeps a margin.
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
report_clock_skew > $report
puts [format "cts: worst setup slack %.3f ns, total negative slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
