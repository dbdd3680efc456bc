# str_top routing: antenna diodes, global route, antenna repair, detailed route, fill

source flow/str_top/route_settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/4_cts.odb
foreach {corner lib} $partition_libs {
  read_liberty -corner $corner $lib
}
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_top/crossing.tcl
set block [ord::get_db_block]

# the spine, between the partitions' pin edges
set die [$block getDieArea]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}

# Antenna diodes at the partition edge
# The partition's abstract carries no antenna areas, so a long top wire into
# a partition input, or from a partition output into a top gate, can break
# the antenna rule in the assembled GDS while check_antennas passes. Each
# partition input gets a diode in the spine under its pin, and each gate that
# a partition drives gets one beside it; the placer then legalizes them.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_height [$diode_master getHeight]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

set driven_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $spine_y0), $spine_y1 - $diode_height)}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $net {*}[[$load getInst] getLocation]
        incr driven_gates
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "route: $diodes diodes at the partitions, $driven_gates of them beside gates that the partitions drive"

# global route, which stops on overflow
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set guides $layout_dir/5_route.guide
global_route -guide_file $guides -congestion_report_file $layout_dir/5_route_congestion.rpt -verbose
puts "route: [crossing_nets $guides $crossing_layers]"

# No hold repair on the global routes: their trunk estimates spread the
# tree wider than the routed wires do, and the padding it added cost the
# sym_ready paths 0.4 ns of setup. Hold is repaired once, on extracted wires.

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

write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
write_verilog $layout_dir/5_route.v

# report
estimate_parasitics -global_routing
report_design_area
puts [format "route: worst setup slack %.3f ns, total negative slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner, estimated" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
