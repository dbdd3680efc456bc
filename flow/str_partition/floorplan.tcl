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
# The released outline (fixed_die), whatever the area of the cells
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
}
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

# pin groups, west to east
set group_ports {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lappend group_ports [lsort -dictionary $names]
}
set pin_count [llength [concat {*}$group_ports]]
if {$pin_count != [llength [get_ports *]] || $pin_count != [llength [lsort -unique [concat {*}$group_ports]]]} {
  error "pin groups hold $pin_count ports, the design has [llength [get_ports *]]"
}

proc on_sites {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

# span of GROUPS laid at PITCH with GAP between them
proc run_length {groups pitch gap} {
  set pins 0
  foreach group $groups {
    incr pins [llength [lindex $::group_ports $group]]
  }
  return [expr {($pins - [llength $groups]) * $pitch + ([llength $groups] - 1) * $gap}]
}

# name and x of every pin of GROUPS, laid from X
proc lay_pins {groups x pitch gap} {
  set places {}
  foreach group $groups {
    foreach name [lindex $::group_ports $group] {
      lappend places $name $x
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x - $pitch + $gap}]
  }
  return $places
}

# Bank read groups
# At the top, partition 0 sits at the die's west end in R0, and banks 0 and 1
# lie under it with bank 1's east edge half the crossing gap west of the die's
# centre line, which is half a channel east of this outline. MY and R180
# reflect x about that line, where the east banks mirror the west ones, and
# MX keeps x, so the groups of every instance lie over banks 2p and 2p+1.
source flow/common/die_plan.tcl
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set centre_line [expr {$die_width + $partition_channel / 2.0}]
set bank1_centre [expr {$centre_line - $crossing_gap / 2.0 - $bank_width / 2.0}]
set bank0_centre [expr {$bank1_centre - $bank_width - $bank_spacing}]
set bank0_group [lsearch -exact $pin_groups {bk0_*}]
set bank1_group [lsearch -exact $pin_groups {bk1_*}]
set pin_x {}
foreach group [list $bank0_group $bank1_group] centre [list $bank0_centre $bank1_centre] {
  set x [on_sites [expr {$centre - [run_length $group $pin_pitch 0] / 2.0}]]
  lappend pin_x {*}[lay_pins $group $x $pin_pitch 0]
}

# clock, reset and test halfway between the bank groups
set middle_groups {}
for {set group [expr {$bank0_group + 1}]} {$group < $bank1_group} {incr group} {
  lappend middle_groups $group
}
set x [on_sites [expr {($bank0_centre + $bank1_centre - [run_length $middle_groups $pin_pitch $pin_group_gap]) / 2.0}]]
lappend pin_x {*}[lay_pins $middle_groups $x $pin_pitch $pin_group_gap]

# Skirts end at the core's east edge, so the skirt links of neighbouring
# partitions meet at the die's centre line.
set east_groups {}
for {set group [expr {$bank1_group + 1}]} {$group < [llength $pin_groups]} {incr group} {
  lappend east_groups $group
}
set length [run_length $east_groups $pin_pitch $pin_group_gap]
set x [expr {floor(($core_x1 - $length) / $site_width) * $site_width}]
lappend pin_x {*}[lay_pins $east_groups $x $pin_pitch $pin_group_gap]

# The groups west of bank 0 share the rest of the edge at the widest pitch
# that fits.
set west_groups {}
for {set group 0} {$group < $bank0_group} {incr group} {
  lappend west_groups $group
}
set west_end [expr {[dict get $pin_x [lindex $group_ports $bank0_group 0]] - $pin_group_gap}]
set west_pins [llength [concat {*}[lrange $group_ports 0 [expr {$bank0_group - 1}]]]]
set west_span [expr {$west_end - $core_x0 - ($bank0_group - 1) * $pin_group_gap}]
set west_pitch [expr {floor($west_span / ($west_pins - $bank0_group) / $site_width) * $site_width}]
lappend pin_x {*}[lay_pins $west_groups $core_x0 $west_pitch $pin_group_gap]

# every group clear of the next, and the pins within the core's span
set previous_end [expr {$core_x0 - $pin_group_gap}]
for {set group 0} {$group < [llength $group_ports]} {incr group} {
  set xs {}
  foreach name [lindex $group_ports $group] {
    lappend xs [dict get $pin_x $name]
  }
  set xs [lsort -real $xs]
  if {[lindex $xs 0] < $previous_end + $pin_group_gap - 1e-6} {
    error [format "pin group {%s} starts at %.2f um, within %.2f um of the group before" \
      [lindex $pin_groups $group] [lindex $xs 0] $pin_group_gap]
  }
  set previous_end [lindex $xs end]
}
if {$west_pitch < $pin_pitch || $previous_end > $core_x1 + 1e-6} {
  error [format "the pins do not fit along the south edge (west pitch %.2f um, last pin at %.2f um)" \
    $west_pitch $previous_end]
}

# Metal2 and Metal4 alternate from west to east, which gives each layer
# twice the pitch.
set pin_length 0.72
set index 0
foreach {name x} [lsort -real -stride 2 -index 1 $pin_x] {
  place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % 2}]] \
    -location [list $x [expr {$pin_length / 2.0}]] -pin_size [list 0.2 $pin_length]
  incr index
}
set centres {}
foreach group [list $bank0_group $bank1_group] {
  set xs [lmap name [lindex $group_ports $group] {dict get $pin_x $name}]
  lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
puts [format "pins: %d on the south edge at %.2f um, %.2f um west of bank 0; bank 0 reads centred at %.2f um (bank %.2f), bank 1 reads at %.2f um (bank %.2f)" \
  $pin_count $pin_pitch $west_pitch [lindex $centres 0] $bank0_centre [lindex $centres 1] $bank1_centre]

# scan flops
# The flops are swapped before the grid is built, the order that scan
# replacement needs on this kit.
source flow/str_partition/scan.tcl
swap_scan_flops $scan_cells scan_en

source flow/str_partition/pdn.tcl

write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
