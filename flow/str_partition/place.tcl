# str_partition placement: global placement, scan chains, placement report

source flow/str_partition/settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/2_floorplan.odb
# Scan enable and test mode stay free in layout, so that shift paths get
# hold repair and the scan enable gets a buffer tree.
set test_inputs_free 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_partition/scan.tcl

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains $scan_chains clk scan_in scan_out $scan_band_height
global_placement -incremental -density $place_density

# a grade's own step after global placement (place_hook in its settings)
if {[info exists place_hook]} {
  source $place_hook
}

# spare groups on a grid over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend spare_points [list $row $column \
      [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns) / $dbu}] \
      [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows) / $dbu}]]
  }
}
source flow/common/spares.tcl

# constraints reach every port and endpoint, scan ports included
check_setup -verbose > $layout_dir/3_place_setup.rpt
if {[file size $layout_dir/3_place_setup.rpt] > 0} {
  error "constraints leave paths untimed, see $layout_dir/3_place_setup.rpt"
}

# electrical repair and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# Abstract for the top's floorplan. Every layer that the partition uses is
# blocked over its whole outline, leaving only the pins.
write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef

# placement report
set report $layout_dir/3_place_timing.rpt
estimate_parasitics -placement
report_design_area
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
global_route -allow_congestion -verbose
