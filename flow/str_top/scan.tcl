# Scan for the top's own flops by database edits: swap after the floorplan,
# stitch by location after the first global placement

# Each flop is made anew as the scan twin of its cell, under the same name
# and with the same nets, because the database swaps masters only between
# cells with the same pins. SCE goes to scan_en at once, and SCD stays open
# until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $::scan_cells $cell]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::scan_cells $cell]] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
}

# The chains of each clock follow a U through the spine: east along the upper
# logic band in narrow strips, up and down in turn, then back west along the
# lower band. The U starts and ends near the scan ports on the west edge,
# and it is cut into chains of equal length. A flop whose output
# feeds only the data pin of the next flop of its clock (a synchronizer
# stage, a shift register) goes just ahead of that flop, so a synchronizer's
# first stage feeds nothing else and never ends a chain.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $::scan_strip_width]
  set die_x1 [[$block getDieArea] xMax]
  set flop_cells [dict values $::scan_cells]

  # the line between the bank rows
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

  # flops by clock
  set clocks [lsort -unique [dict values $::scan_chain_clocks]]
  set flops [dict create]
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $flop_cells [[$inst getMaster] getName]] < 0} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {[lsearch -exact $clocks $clock] < 0} {
      error "scan: [$inst getName] is clocked by $clock, which has no chain"
    }
    dict set clock_of $inst $clock
    dict lappend flops $clock $inst
  }

  # flops kept together
  set next [dict create]
  set previous [dict create]
  dict for {inst clock} $clock_of {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [llength [$data getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [[$driver getMTerm] getName] ne "Q"} continue
    set source [$driver getInst]
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] eq $clock} {
      dict set next $source $inst
      dict set previous $inst $source
    }
  }

  foreach clock $clocks {
    set chains {}
    dict for {chain chain_clock} $::scan_chain_clocks {
      if {$chain_clock eq $clock} {
        lappend chains $chain
      }
    }

    # groups along the U: band, strip, then place in the strip
    set keyed {}
    foreach inst [dict get $flops $clock] {
      if {[dict exists $previous $inst]} continue
      set group [list $inst]
      while {[dict exists $next [lindex $group end]]} {
        lappend group [dict get $next [lindex $group end]]
      }
      lassign [$inst getLocation] x y
      if {$y >= $middle} {
        set column [expr {$x / $strip}]
        lappend keyed [list 0 $column [expr {$column % 2 ? -$y : $y}] $group]
      } else {
        set column [expr {($die_x1 - $x) / $strip}]
        lappend keyed [list 1 $column [expr {$column % 2 ? $y : -$y}] $group]
      }
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    # cut into chains of about equal length
    set length [expr {int(ceil(double([llength [dict get $flops $clock]]) / [llength $chains]))}]
    set members {}
    foreach item $keyed {
      lappend members {*}[lindex $item 3]
      if {[llength $members] >= $length && [llength $chains] > 1} {
        connect_scan_chain [lindex $chains 0] $members
        set chains [lrange $chains 1 end]
        set members {}
      }
    }
    connect_scan_chain [lindex $chains 0] $members
  }
}

proc connect_scan_chain {chain members} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan"]
      $output connect $net
    }
  }

  # Synthesis drives the unused scan outputs from a tie cell through a
  # buffer. The buffer takes the chain's last flop instead, and the tie cell
  # goes once it drives nothing.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds [llength $members] flops, clocked by [clock_source [[lindex $members 0] findITerm CLK]]"
}
