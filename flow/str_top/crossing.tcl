# Nets through the crossing gap, from a global route's guides

# The skirt links between partitions 1 and 2 pass the bank rows in the gap on
# the centre line. Every net with an upright guide across the line between
# the bank rows, within the gap, is counted by layer.
proc crossing_nets {guides layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle 0
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_cell} {
      set box [$inst getBBox]
      incr middle [expr {([$box yMin] + [$box yMax]) / 2}]
      incr banks
    }
  }
  set middle [expr {$middle / $banks}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set gap_x0 [expr {$centre_x - round($::crossing_gap / 2 * $dbu)}]
  set gap_x1 [expr {$centre_x + round($::crossing_gap / 2 * $dbu)}]

  set crossing [dict create]
  foreach layer $layers {
    dict set crossing $layer {}
  }
  set file [open $guides]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $fields] == 5} {
      lassign $fields x0 y0 x1 y1 layer
      if {[dict exists $crossing $layer] && $y0 <= $middle && $y1 >= $middle && $x1 > $gap_x0 && $x0 < $gap_x1} {
        dict lappend crossing $layer $net
      }
    }
  }
  close $file

  set counts {}
  set all {}
  dict for {layer nets} $crossing {
    lappend counts "$layer [llength [lsort -unique $nets]]"
    lappend all {*}$nets
  }
  format "%d nets cross the spine in the %.0f um gap (%s)" \
    [llength [lsort -unique $all]] $::crossing_gap [join $counts ", "]
}
