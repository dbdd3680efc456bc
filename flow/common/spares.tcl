# Spare cell groups, placed after global placement
#
# The caller sets spare_points, a list of {row column x y} in microns,
# spare_macro_clearance, spare_keepouts and spare_search_rings. Each group is packed into two rows around its point. A point whose group
# would leave the rows or touch a macro's halo is moved to the nearest place
# where it fits, searched outwards in steps of a row height. The inputs of
# every spare are held low by the group's tie cells, outputs stay open, and
# cells and tie nets are dont_touch so that repair and fill leave them be.

# one group: kind, master, count
set spare_group {
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_2     1
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  a21oi sg13g2_a21oi_1   1
  o21ai sg13g2_o21ai_1   1
  xor2  sg13g2_xor2_1    2
  xnor2 sg13g2_xnor2_1   1
  mux2  sg13g2_mux2_1    3
}
# The kit's Liberty allows a fanout of 8, ties included.
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# room a group needs
set spare_masters {}
set group_width 0
set group_inputs 0
foreach {kind master_name count} $spare_group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend spare_masters $kind $master $count
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
  set group_inputs [expr {$group_inputs + $count * $inputs}]
}
set tie_master [[ord::get_db] findMaster $spare_tie_master]
set ties [expr {($group_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_width [expr {$group_width + $ties * [$tie_master getWidth]}]
set half_width [expr {($group_width + 1) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fit_width [expr {$half_width + round(10.0 * $dbu)}]

# places that are taken
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($spare_macro_clearance * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach box $spare_keepouts {
  lassign $box x0 y0 x1 y1
  lappend macro_boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_in_rows {x y} {
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

# A group spans two rows from (x0, y0) to (x1, y0 + 2 rows).
proc spare_fits {x0 y0 x1} {
  set y1 [expr {$y0 + 2 * $::row_pitch}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  foreach y [list [expr {$y0 + $::row_pitch / 2}] [expr {$y0 + 3 * $::row_pitch / 2}]] {
    if {![spare_in_rows $x0 $y] || ![spare_in_rows $x1 $y]} {
      return 0
    }
  }
  return 1
}

proc spare_snap {value pitch origin} {
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

set core [$block getCoreArea]
set row_origin [lindex [lsort -integer -index 1 $row_boxes] 0 1]
set spare_count 0
set moved 0
foreach point $spare_points {
  lassign $point row column x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  # nearest place that fits, on a ring of growing size
  set found 0
  for {set ring 0} {$ring <= $spare_search_rings && !$found} {incr ring} {
    set step [expr {$ring * $row_pitch}]
    set candidates {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $row_pitch}] [expr {-$step}] [expr {$i * $row_pitch}] $step \
                            [expr {-$step}] [expr {$i * $row_pitch}] $step [expr {$i * $row_pitch}]] {
        lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
    foreach candidate [lsort -integer -index 0 [lsort -unique $candidates]] {
      lassign $candidate distance dx dy
      set y0 [spare_snap [expr {$y + $dy - $row_pitch}] $row_pitch $row_origin]
      set x0 [spare_snap [expr {$x + $dx - $half_width / 2}] $site_width [$core xMin]]
      if {[spare_fits $x0 $y0 [expr {$x0 + $fit_width}]]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    error "spares: no room for group r${row}c${column} near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  if {$dx != 0 || $dy != 0} {
    incr moved
  }

  # cells, two rows from the west end
  set names {}
  foreach {kind master count} $spare_masters {
    for {set n 0} {$n < $count} {incr n} {
      lappend names spare_r${row}c${column}_$kind$n $master
    }
  }
  for {set n 0} {$n < $ties} {incr n} {
    lappend names spare_r${row}c${column}_tie$n $tie_master
  }
  set cell_x $x0
  set cell_y $y0
  set instances {}
  foreach {name master} $names {
    if {$cell_x + [$master getWidth] > $x0 + $half_width && $cell_y == $y0} {
      set cell_x $x0
      set cell_y [expr {$y0 + $row_pitch}]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    lappend instances $inst
    set cell_x [expr {$cell_x + [$master getWidth]}]
  }

  # inputs low, a tie cell for each few
  set tie_nets {}
  for {set n 0} {$n < $ties} {incr n} {
    set name spare_r${row}c${column}_tie$n
    set net [odb::dbNet_create $block $name]
    [[$block findInst $name] findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set loads 0
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $spare_tie_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
      incr loads
    }
  }
  incr spare_count [llength $instances]
}
global_connect

set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts [format "spares: %d groups of %d cells (%d of them tie cells), %d moved off their grid point, %d cells" \
  [llength $spare_points] [expr {[llength $names] / 2}] $ties $moved $spare_count]
