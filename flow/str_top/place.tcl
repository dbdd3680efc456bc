# str_top placement: global placement, scan chains, repair and the placement report

source flow/str_top/settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/2_floorplan.odb

# Without the partition's timing views, paths into and out of the partitions
# are not timed, and the report says so.
set partition_timed 1
foreach {corner lib} $partition_libs {
  if {[file exists $lib]} {
    read_liberty -corner $corner $lib
  } else {
    set partition_timed 0
  }
}

set test_inputs_free 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_top/scan.tcl
source flow/str_top/crossing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

# Placement and its report are held to the specification's setup margin and
# 5% on-chip variation, whatever the constraints give.
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains
global_placement -incremental -timing_driven -density $place_density

# a grade's own step after global placement (place_hook in its settings)
if {[info exists place_hook]} {
  source $place_hook
}

# spare groups along the spine
# One row of groups runs along the middle of each logic band, away from the
# bank pins on the band's inner edge and the partition pins on its outer one.
# The crossing gap on the centre line is kept free for the skirt links.
set die [$block getDieArea]
set spine_low [$die yMin]
set spine_high [$die yMax]
set banks_low [$die yMax]
set banks_high [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] \
    $partition_cell {
      if {[$box yMin] == [$die yMin]} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
      } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
      }
    } \
    $bank_cell {
      set banks_low [expr {min($banks_low, [$box yMin])}]
      set banks_high [expr {max($banks_high, [$box yMax])}]
    }
}
set band_middles [list [expr {($spine_low + $banks_low) / 2.0 / $dbu}] [expr {($banks_high + $spine_high) / 2.0 / $dbu}]]
set spare_pitch [expr {double([$die dx]) / $dbu / $spare_columns}]
set spare_points {}
foreach row {0 1} y $band_middles {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend spare_points [list $row $column [expr {($column + 0.5) * $spare_pitch}] $y]
  }
}
set centre_x [expr {double([$die dx]) / $dbu / 2}]
set gap_half [expr {$crossing_gap / 2 + $spare_macro_clearance}]
set spare_keepouts [list [list [expr {$centre_x - $gap_half}] [expr {double($spine_low) / $dbu}] \
  [expr {$centre_x + $gap_half}] [expr {double($spine_high) / $dbu}]]]
source flow/common/spares.tcl

# electrical repair and legal sites
# test_mode runs to the four partitions and the reset bypasses, but under
# case analysis buffer_ports and repair_design pass its net by. It is freed
# for the repair alone, which times nothing.
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# utilization of the spine
# Cells and banks over the spine, the band between the partitions' pin edges.
set die [$block getDieArea]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq $partition_cell} {
    if {[$box yMin] == [$die yMin]} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  } elseif {[$master getName] eq $bank_cell} {
    set bank_area [expr {$bank_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  } else {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set spine_width [expr {double([$die dx]) / $dbu}]
set spine_height [expr {double($spine_y1 - $spine_y0) / $dbu}]
puts [format "place: spine %.2f x %.2f um, cells %.0f um2, banks %.0f um2, utilization %.1f%%" \
  $spine_width $spine_height $cell_area $bank_area \
  [expr {100.0 * ($cell_area + $bank_area) / $spine_width / $spine_height}]]

# timing at the slow corner
set report $layout_dir/3_place_timing.rpt
estimate_parasitics -placement
if {!$partition_timed} {
  puts "place: no timing views of $partition_cell, so paths through its pins are not timed"
}
puts [format "place: worst setup slack %.3f ns, total negative slack %.3f ns at the slow corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {[sta::worst_slack -max -corner slow] < $worst_slack_limit} {
  puts "place: worst slack is below $worst_slack_limit ns, see $report"
}

# congestion estimate from a global route that is not kept
set guides $layout_dir/3_place.guide
global_route -allow_congestion -verbose -guide_file $guides \
  -congestion_report_file $layout_dir/3_place_congestion.rpt

# nets through the crossing
puts "place: [crossing_nets $guides {Metal2 Metal4 TopMetal1}]"
