# str_top floorplan: die, partitions, banks, rows, pins, scan flops and power grid

source flow/str_top/settings.tcl
source flow/common/libraries.tcl
read_lef $partition_lef

read_verilog $netlist
link_design $design
set test_inputs_free 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_top/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the spine
# The top's cells and the eight banks make up the spine. Flops count at the
# size of their scan twins, since they are swapped before placement.
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_cells [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_cells [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $bank_cell} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die and spine
# The die is two partitions wide with a channel between them, and two
# partitions plus the spine high. The spine spans the die and holds the top's
# cells and banks at 53%. The partitions are hardened and not counted. At
# CARRIERS = 6 the top has 28,123 cells, 567,180 um2 with its 5,716 flops at
# scan size, and the partition is 1,685.76 x 842.94 um:
#   width    2 x 1,685.76 + 30                         = 3,401.52 um
#   spine    (567,180 + 8 x 685.49 x 219.77) / 0.53    = 3,344,115 um2
#   height   3,344,115 / 3,401.52 = 983.1 um, 262 rows = 990.36 um
#   die      3,401.52 x (2 x 842.94 + 990.36)          = 3,401.52 x 2,676.24 um
#   use      1,772,381 / (3,401.52 x 990.36)           = 52.6%
# The spine is rounded up to an even number of rows so that the bank rows sit
# symmetrically about a row boundary.
set partition [[ord::get_db] findMaster $partition_cell]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set die_width [expr {2 * $partition_width + $partition_channel}]
set spine_target [expr {($cell_area + $bank_area) / $utilization}]
set spine_rows [expr {2 * int(ceil($spine_target / $die_width / $row_height / 2))}]
# The released spine (fixed_spine_rows), whatever the area of the cells
if {[info exists fixed_spine_rows]} {
  set spine_rows $fixed_spine_rows
}
set spine_height [expr {$spine_rows * $row_height}]
set die_height [expr {2 * $partition_height + $spine_height}]
set spine_y0 $partition_height
set spine_y1 [expr {$partition_height + $spine_height}]
set centre_x [expr {$die_width / 2}]

# The core is the whole die, so that the TopMetal2 straps of the grid cross
# the partitions too. Rows are cut back to the spine's logic bands below.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers
puts [format "floorplan: cells %.0f um2, banks %.0f um2, spine %.2f x %.2f um (%d rows), die %.2f x %.2f um, spine utilization %.1f%%" \
  $cell_area $bank_area $die_width $spine_height $spine_rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $bank_area) / ($die_width * $spine_height)}]]

# Partitions
# Pins face the spine, and the skirt ends of all four meet at the centre
# line. The skirt chain 0-1-2-3 runs along the upper row, crosses the spine
# once between 1 and 2, and comes back along the lower row.
set east_x [expr {$partition_width + $partition_channel}]
set partition_places [dict create \
  0 [list 0 $spine_y1 R0] \
  1 [list $east_x $spine_y1 MY] \
  2 [list $east_x 0 R180] \
  3 [list 0 0 MX]]
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  regexp {(\d+)} [$inst getName] -> index
  lassign [dict get $partition_places $index] x y orientation
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  lappend placed $index

  # The partition's own grid and supply pins are on TopMetal1, so the top
  # keeps its straps and signals off that layer over the partition.
  set box [$inst getBBox]
  odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[lsort $placed] ne {0 1 2 3}} {
  error "partitions found: $placed"
}

# Banks
# Two rows back to back in the middle of the spine. The upper row is
# mirrored so that its pins face the upper partitions, and from west to east
# each bank lies under the partition pins that read it. The gap on the
# centre line keeps Metal2 and Metal4 free for the skirt links between
# partitions 1 and 2, since the banks block Metal1 to Metal4. Neighbouring
# banks stand apart by a few microns because their Metal3, Metal4 and well
# shapes reach the edges of the macro.
set bank [[ord::get_db] findMaster $bank_cell]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set spine_middle [expr {$spine_y0 + $spine_height / 2}]
set west_inner [expr {$centre_x - $crossing_gap / 2 - $bank_width}]
set west_outer [expr {$west_inner - $bank_spacing - $bank_width}]
set east_inner [expr {$centre_x + $crossing_gap / 2}]
set east_outer [expr {$east_inner + $bank_width + $bank_spacing}]
set upper_y [expr {$spine_middle + $bank_spacing / 2}]
set lower_y [expr {$spine_middle - $bank_spacing / 2 - $bank_height}]
set bank_places [dict create \
  0 [list $west_outer $upper_y MX] \
  1 [list $west_inner $upper_y MX] \
  3 [list $east_inner $upper_y MX] \
  2 [list $east_outer $upper_y MX] \
  6 [list $west_outer $lower_y R0] \
  7 [list $west_inner $lower_y R0] \
  5 [list $east_inner $lower_y R0] \
  4 [list $east_outer $lower_y R0]]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_cell} continue
  regexp {(\d+)} [$inst getName] -> index
  lassign [dict get $bank_places $index] x y orientation
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  lappend placed $index
}
if {[lsort $placed] ne {0 1 2 3 4 5 6 7}} {
  error "banks found: $placed"
}

# banks under their read pins
# Bank 2p + g is read through the bkg_ pins of u_partp. The offset runs from
# the bank's centre to the middle of that pin group, the height from the
# bank's pin edge to the pins. A group whose middle misses the bank's span
# stops the run.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_cell} continue
  regexp {(\d+)} [$inst getName] -> index
  set reader [$block findInst "u_part[expr {$index / 2}]"]
  set prefix "bk[expr {$index % 2}]_"
  set xs {}
  set pin_y 0
  foreach iterm [$reader getITerms] {
    if {![string match "$prefix*" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set box [$inst getBBox]
  set bank_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set bank_edge [expr {double([$box yMax]) / $dbu}]
  } else {
    set bank_edge [expr {double([$box yMin]) / $dbu}]
  }
  set group_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set offset [expr {$group_x - $bank_x}]
  puts [format "floorplan: bank %d, %s pins of %s from %.2f to %.2f um, offset %.2f um, height %.2f um" \
    $index $prefix [$reader getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    $offset [expr {abs($pin_y - $bank_edge)}]]
  if {abs($offset) > $bank_width / 2} {
    error "bank $index does not lie under the $prefix pins of [$reader getName]"
  }
}

# Rows
# The kit has no tap cells, so rows are only cut. The minimum width drops the
# pieces in the partition channel, beside the bank rows and in the crossing
# gap, which leaves rows in the two logic bands alone.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "floorplan: %d rows in the logic bands, %.0f um2, %.1f%% filled by the top's cells" \
  [llength [$block getRows]] $row_area [expr {100.0 * $cell_area / $row_area}]]

# Pins
# Every port is on the west edge, spread over the spine from north to south
# in the order of the settings, bits in ascending order. A port that the
# order misses stops the run.
set pins {}
foreach port $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^$port\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "the pin order holds [llength $pins] of [llength [$block getBTerms]] ports"
}
set pin_pitch [expr {$spine_height / [llength $pins]}]
set y [expr {$spine_y1 - $pin_pitch / 2}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list 0 $y] -pin_size {0.8 0.3} \
    -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
puts [format "pins: %d on the west edge at a pitch of %.2f um" [llength $pins] $pin_pitch]

# scan flops before the grid
swap_scan_flops

source flow/str_top/pdn.tcl

write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
