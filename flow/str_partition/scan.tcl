# Scan insertion by database edits: flop swap, then stitching by location

# Each flop is replaced by the scan twin of its cell, under the same name and
# with the same nets on the pins that both share. The database swaps masters
# only between cells with the same pins, so the flop is made anew. The scan
# enable goes to the port at once; the scan data pins stay open until the
# chains are stitched.
proc swap_scan_flops {scan_cells enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $scan_cells $cell]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_cells $cell]] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# A flop whose output feeds only the data pin of one other flop may be the
# first stage of a synchronizer, and a chain must not end there.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops are cut from west to east into strips of equal count. Each chain
# climbs the west half of its strip and comes back down the east half, going
# back and forth across bands a few rows high, so it starts and ends near the
# pins on the south edge.
proc stitch_scan_chains {chain_count clock_name in_port out_port band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]

  # scan flops, all on one clock
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  set clocked {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    dict set clocked [sta::sta_to_db_inst $cell] 1
  }
  foreach inst $flops {
    if {![dict exists $clocked $inst]} {
      error "scan flop [$inst getName] is not clocked by $clock_name"
    }
  }

  # strips of equal count, west to east
  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst {*}[flop_center $inst]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set count [llength $by_x]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]

    # up the west half, down the east half
    set order {}
    foreach {half direction} [list [lrange $strip 0 [expr {$middle - 1}]] 1 [lrange $strip $middle end] -1] {
      set keyed {}
      foreach item $half {
        lassign $item inst x y
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst [expr {$direction * $row}] [expr {$direction * $across}]]
      }
      foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $item 0]
      }
    }

    # no chain ends on a possible synchronizer stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![feeds_one_flop [lindex $order $index]]} break
    }
    if {$index < 0} {
      error "chain $chain holds only flops that feed one flop"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]

    # scan_in[chain] through the flops
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      }
      set previous [$output getNet]
    }

    # The port's buffer from synthesis, driven by a tie cell, now takes the
    # last flop; without one a buffer is added at the port.
    set port_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inputs {}
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] == 1} {
      [lindex $inputs 0] connect $previous
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $port_net
      $buffer setLocation {*}[flop_center $tail]
      $buffer setPlacementStatus PLACED
    }
    puts "scan: chain $chain holds [llength $order] flops, from $in_port\[$chain\] to $out_port\[$chain\]"
  }

  # tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match "*tie*" [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
  global_connect
}
