# str_partition routing: global route, antenna repair, detailed route, fill

source flow/str_partition/finish_settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/4_cts.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl

# input diodes
# The top's wires to our inputs are long, and our abstract carries no antenna
# area for them, so every input buffer gets a diode on its pin here.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach port [get_ports -filter "direction == input"] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set diode [odb::dbInst_create $block $diode_master "input_diode$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
puts "route: $diodes diodes on input pins"

# global route, which stops on overflow
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/5_route_congestion.rpt -verbose

# Hold into the SRAMs reads about 0.15 ns worse on the global routes than
# on the placement, and extraction agrees with the routes, so hold is
# repaired again here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Judged here before the long detailed route: the global routes' wires
# read slower than extraction will.
estimate_parasitics -global_routing
set route_slack [sta::worst_slack -max -corner slow]
puts [format "route: worst setup slack %.3f ns, total negative slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner, at global route" \
  $route_slack [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $layout_dir/5_global_route_timing.rpt
if {$route_slack < $route_slack_limit} {
  error "setup slack at global route is below $route_slack_limit ns, see $layout_dir/5_global_route_timing.rpt"
}

# antennas
repair_antennas $diode_cell -ratio_margin 10
check_placement

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $layout_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/5_route_antenna.rpt

# hold on extracted wires
source $routed_repair_hook
check_antennas -report_file $layout_dir/5_route_antenna.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# report
estimate_parasitics -global_routing
report_design_area
puts [format "route: worst setup slack %.3f ns, total negative slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner, estimated" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
