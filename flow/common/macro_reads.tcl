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

# Takes out a buffer that stands alone between a DOUT pin of MEMORY and a
# flop's D pin, as synthesis may leave one there, so that the flop reads the
# pin directly. Returns the number taken out.
proc remove_read_buffers {memory} {
  set removed 0
  foreach iterm [$memory getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match *_buf_* [[$buffer getMaster] getName]]} continue
    set output [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set far [$output getNet]
    if {$far eq "NULL"} continue
    set far_loads [lmap load [$far getITerms] {expr {$load eq $output ? [continue] : $load}}]
    if {[llength $far_loads] != 1 || [llength [$far getBTerms]] != 0} continue
    set d [lindex $far_loads 0]
    if {[[$d getMTerm] getName] ne "D" || ![[[$d getInst] getMaster] isSequential]} continue
    $d disconnect
    foreach term [$buffer getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        $term disconnect
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $far
    $d connect $net
    incr removed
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
  puts "macro_reads: $removed buffers taken out between memory data pins and their flops"
  return $placed
}

# Hangs every clock pin of MEMORIES on the net one level above the leaves
# that clock its capture flops, the level that most of them share, so that
# the memory is clocked one leaf buffer ahead of them. A leaf buffer left
# without a load is removed.
proc clock_memories_early {masters} {
  set block [ord::get_db_block]
  set moved 0
  foreach memory [read_memories $masters] {
    set parents [dict create]
    foreach pair [capture_pairs $memory] {
      set flop [[lindex $pair 1] getInst]
      set clock_pin [$flop findITerm CLK]
      set leaf [$clock_pin getNet]
      if {$leaf eq "NULL"} continue
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      # only through a buffer, which keeps the clock's polarity
      set buffer [$driver getInst]
      if {![string match *_buf_* [[$buffer getMaster] getName]]} continue
      set input ""
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
          set input $term
          break
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} continue
      dict incr parents [[$input getNet] getName]
    }
    if {[dict size $parents] == 0} {
      error "macro_reads: no clock tree above the capture flops of [$memory getName]"
    }
    set parent_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
    set parent [$block findNet $parent_name]
    foreach iterm [$memory getITerms] {
      if {![regexp {^[A-Z]_CLK$} [[$iterm getMTerm] getName]]} continue
      set old [$iterm getNet]
      if {$old eq "NULL" || $old eq $parent} continue
      $iterm disconnect
      $iterm connect $parent
      incr moved
      puts [format "macro_reads: %s/%s from %s to %s" [$memory getName] [[$iterm getMTerm] getName] \
        [$old getName] $parent_name]
      # the old leaf, if nothing else hangs on it
      set driver [$old getFirstOutput]
      if {$driver ne "NULL" && [llength [$old getITerms]] == 1} {
        set buffer [$driver getInst]
        foreach term [$buffer getITerms] { $term disconnect }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
      }
    }
  }
  return $moved
}
