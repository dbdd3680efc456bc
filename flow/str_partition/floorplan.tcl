# str_partition floorplan: outline, macros, rows, pins, scan flops and power grid

source flow/str_partition/settings.tcl
source flow/common/libraries.tcl

read_verilog $netlist
link_design $design
# Scan enable and test mode stay free in layout, so that shift paths get
# hold repair and the scan enable gets a buffer tree.
set test_inputs_free 1
read_sdc $func_sdc
source flow/common/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of cells and macros
# Flops are counted at the size of their scan twins, because they are swapped
# below, and the outline must hold 52% after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_cells [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_cells [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# 2:1 outline
# With a die of 2H x H and margins mx and my, the core (2H - 2mx)(H - 2my) is
# set equal to the area over the utilization and solved for H. The core height
# is then rounded up to whole rows, which leaves the utilization just under 52%.
# Rows start on a whole row height from the die's corner, so my is whole rows.
set row_height 3.78
set site_width 0.48
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set mx [expr {ceil($core_margin / $site_width) * $site_width}]
set my [expr {ceil($core_margin / $row_height) * $row_height}]
set b [expr {4.0 * $my + 2.0 * $mx}]
set die_height [expr {($b + sqrt($b * $b - 8.0 * (4.0 * $mx * $my - $core_target))) / 4.0}]
set core_rows [expr {int(ceil(($die_height - 2.0 * $my) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2.0 * $my}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$die_width - $mx}] [expr {$die_height - $my}]]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# response table along the far edge, in the west
set table [lindex [get_cells -hierarchical -filter "ref_name == $response_table_cell"] 0]
set table_name [get_full_name $table]
set table_master [[ord::get_db] findMaster $response_table_cell]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set table_x0 $core_x0
set table_y0 [expr {$core_y1 - $table_height}]
place_macro -macro_name $table_name -location [list $table_x0 $table_y0] -orientation R0 -exact

# skirt buffer in the east, one row lower, above the skirt pins
set buffer [lindex [get_cells -hierarchical -filter "ref_name == $skirt_buffer_cell"] 0]
set buffer_name [get_full_name $buffer]
set buffer_master [[ord::get_db] findMaster $skirt_buffer_cell]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set buffer_x0 [expr {$core_x1 - $buffer_width}]
set buffer_y0 [expr {$table_y0 - $macro_channel - $buffer_height}]
place_macro -macro_name $buffer_name -location [list $buffer_x0 $buffer_y0] -orientation R0 -exact
foreach name [list $table_name $buffer_name] {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows clear of the halos
# The kit has no well-tap or end-cap cell, so cutting the rows is all that the
# tap step does here.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# room for the later change to the skirt path beside the table
set table_x1 [expr {$table_x0 + $table_width}]
create_blockage -region [list [expr {$table_x1 + $macro_halo}] $table_y0 $core_x1 $core_y1] \
  -max_density $eco_max_density

# pins along the south edge
set pin_order {}
foreach group $pin_groups {
  set group_ports {}
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend group_ports {*}[lsort -dictionary $names]
  }
  lappend pin_order $group_ports
}
set pin_count [llength [concat {*}$pin_order]]
if {$pin_count != [llength [get_ports *]] || $pin_count != [llength [lsort -unique [concat {*}$pin_order]]]} {
  error "pin groups hold $pin_count ports, the design has [llength [get_ports *]]"
}

# Pins share the edge evenly at a whole number of sites, with a fixed gap
# between groups, and end at the core's east edge, so the skirt links meet
# the neighbor at the die's centre line. Metal2 and Metal4 alternate, which
# gives each layer twice the pitch.
set edge_length [expr {$core_x1 - $core_x0}]
set group_count [llength $pin_groups]
set gaps [expr {($group_count - 1) * $pin_group_gap}]
set pin_pitch [expr {floor(($edge_length - $gaps) / ($pin_count - $group_count) / $site_width) * $site_width}]
set used_length [expr {$pin_pitch * ($pin_count - $group_count) + $gaps}]
set x [expr {$core_x0 + floor(($edge_length - $used_length) / $site_width) * $site_width}]
set pin_length 0.72
set index 0
foreach group_ports $pin_order {
  foreach name $group_ports {
    place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % 2}]] \
      -location [list $x [expr {$pin_length / 2.0}]] -pin_size [list 0.2 $pin_length]
    set x [expr {$x + $pin_pitch}]
    incr index
  }
  set x [expr {$x - $pin_pitch + $pin_group_gap}]
}
puts [format "pins: %d on the south edge at a pitch of %.2f um" $pin_count $pin_pitch]

# scan flops
# The flops are swapped before the grid is built, the order that scan
# replacement needs on this kit.
source flow/str_partition/scan.tcl
swap_scan_flops $scan_cells scan_en

source flow/str_partition/pdn.tcl

write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
