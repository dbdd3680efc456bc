# Memory reads at a short period: the flops that capture a memory's read
# data sit at its data pins with no cell between, and the memory's clock
# arrives no later than theirs (plan, 128 MHz grade).
#
# A memory's capture flops are the flops whose D pin is the only load of one
# of its DOUT pins. The procedures work on the database and take the
# memories by master name.

# memory instances of the masters named
proc read_memories {masters} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend memories $inst
    }
  }
  return $memories
}

# Takes out the buffers and inverter pairs that synthesis or placement left
# alone between a DOUT pin of MEMORY and a flop's D pin, so that the flop
# reads the pin directly. Only a chain of single-load cells with an even
# number of inverters is taken out. Returns the number of cells removed.
proc remove_read_buffers {memory} {
  set removed 0
  foreach iterm [$memory getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set chain {}
    set inversions 0
    set current $net
    set d ""
    while {1} {
      set loads [lmap load [$current getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1 || [llength [$current getBTerms]] != 0} break
      set load [lindex $loads 0]
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[[$load getMTerm] getName] eq "D" && [[$cell getMaster] isSequential]} {
        set d $load
        break
      }
      if {[string match *_buf_* $master]} {
      } elseif {[string match *_inv_* $master]} {
        incr inversions
      } else {
        break
      }
      set output [lindex [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} break
      lappend chain $cell
      set current [$output getNet]
    }
    if {$d eq "" || [llength $chain] == 0 || $inversions % 2 != 0} continue
    $d disconnect
    foreach cell $chain {
      set nets {}
      foreach term [$cell getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
          if {[$term isOutputSignal]} {
            lappend nets [$term getNet]
          }
          $term disconnect
        }
      }
      odb::dbInst_destroy $cell
      foreach output_net $nets {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
    $d connect $net
  }
  return $removed
}

# {DOUT ITerm, capture flop's D ITerm} pairs of MEMORY
proc capture_pairs {memory} {
  set pairs {}
  foreach iterm [$memory getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
    lappend pairs [list $iterm $load]
  }
  return $pairs
}

# Puts each capture flop of MEMORIES beside its data pin, outside the
# memory's halo, on the side that the pin faces, and keeps the wire between
# them free of buffers. The next legalization moves them onto sites.
proc place_capture_flops {masters halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set removed 0
  foreach memory [read_memories $masters] {
    incr removed [remove_read_buffers $memory]
    set box [$memory getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pair [capture_pairs $memory] {
      lassign $pair pin d
      set pin_box [$pin getBBox]
      set flop [$d getInst]
      set master [$flop getMaster]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
      if {[$pin_box yMin] < $middle} {
        set y [expr {[$box yMin] - round($halo * $dbu) - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + round($halo * $dbu)}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      [$pin getNet] setDoNotTouch 1
      incr placed
    }
  }
  puts "macro_reads: $removed buffers and inverters taken out between memory data pins and their flops"

  # every read data pin must now drive its flop alone
  foreach memory [read_memories $masters] {
    set read 0
    foreach iterm [$memory getITerms] {
      if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
          && [input_loads [$iterm getNet]] > 0} {
        incr read
      }
    }
    set pairs [llength [capture_pairs $memory]]
    if {$pairs != $read} {
      error "macro_reads: [expr {$read - $pairs}] of the $read read data pins of [$memory getName] do not drive a flop alone"
    }
  }
  return $placed
}

# the input net of the cell that drives clock NET, and whether that cell
# inverts; empty where the driver is no buffer or inverter
proc clock_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match *_buf_* $master]} {
    set inverts 0
  } elseif {[string match *_inv_* $master]} {
    set inverts 1
  } else {
    return {}
  }
  foreach term [$cell getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [list [$term getNet] $inverts]
    }
  }
  return {}
}

proc input_loads {net} {
  return [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
}

# Hangs every clock pin of MEMORIES on the net above the leaves that clock
# its capture flops, at the level that most of them share, so that the
# memory is clocked at least one leaf buffer ahead of them. Where that net
# would drive more than MAX_FANOUT pins, the pins go one level higher, and
# only to a net of the clock's own polarity. A leaf buffer left without a
# load is removed.
proc clock_memories_early {masters max_fanout} {
  set block [ord::get_db_block]
  set moved 0
  foreach memory [read_memories $masters] {
    set parents [dict create]
    foreach pair [capture_pairs $memory] {
      set leaf [[[[lindex $pair 1] getInst] findITerm CLK] getNet]
      if {$leaf eq "NULL"} continue
      set above [clock_driver_input $leaf]
      if {$above eq "" || [lindex $above 1]} continue
      dict incr parents [[lindex $above 0] getName]
    }
    if {[dict size $parents] == 0} {
      error "macro_reads: no clock buffer above the capture flops of [$memory getName]"
    }
    set target [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]]
    set clock_pins [lmap iterm [$memory getITerms] {
      expr {[regexp {^[A-Z]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]

    # climb while the net is full or of the other polarity
    set inversions 0
    set levels 1
    while {$inversions % 2 != 0 || [input_loads $target] + [llength $clock_pins] > $max_fanout} {
      set above [clock_driver_input $target]
      if {$above eq "" || $levels >= 8} {
        error "macro_reads: no clock net with room above the capture flops of [$memory getName]"
      }
      lassign $above target inverts
      incr inversions $inverts
      incr levels
    }

    foreach iterm $clock_pins {
      set old [$iterm getNet]
      if {$old eq $target} continue
      $iterm disconnect
      $iterm connect $target
      incr moved
      puts [format "macro_reads: %s/%s from %s to %s, %d levels above its flops' leaves" [$memory getName] \
        [[$iterm getMTerm] getName] [$old getName] [$target getName] $levels]
      # the old leaf, if nothing else hangs on it
      if {[input_loads $old] == 0} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} {
          set buffer [$driver getInst]
          foreach term [$buffer getITerms] {
            $term disconnect
          }
          odb::dbInst_destroy $buffer
        }
        odb::dbNet_destroy $old
      }
    }
    if {[input_loads $target] > $max_fanout} {
      error "macro_reads: [$target getName] drives [input_loads $target] pins after the move, over $max_fanout"
    }
  }
  return $moved
}
