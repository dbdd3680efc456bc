# Free spare gates of a partition DEF

foreach name {SPARE_DEF SPARE_LIST} {
  if {![info exists ::env($name)]} {
    error "spares: $name is not set"
  }
}
source flow/common/libraries.tcl
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare plan
set plan [open flow/common/spares.tcl]
set plan_text [read $plan]
close $plan
if {![regexp {set spare_group \{([^\}]*)\}} $plan_text -> spare_group] ||
    ![regexp {set spare_tie_master (\S+)} $plan_text -> spare_tie_master]} {
  error "spares: flow/common/spares.tcl gives no spare group or tie cell"
}
set kinds [join [lmap {kind master count} $spare_group {set kind}] |]
set gate_pattern "^spare_r\\d+c\\d+_($kinds)\\d+\$"
set tie_pattern {^spare_r\d+c\d+_tie\d+$}

# whether a net is driven by a tie cell of the spare's own group
proc on_tie {net group} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[regexp $::tie_pattern [$inst getName]] && [string match "${group}_tie*" [$inst getName]] &&
        [[$inst getMaster] getName] eq $::spare_tie_master}]
    }
  }
  return 0
}

# connections
set gates 0
set wired 0
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp $gate_pattern [$inst getName]]} continue
  incr gates
  set connected 0
  set group [join [lrange [split [$inst getName] _] 0 1] _]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] ? [$iterm getNet] ne "NULL" : ![on_tie [$iterm getNet] $group]} {
      set connected 1
    }
  }
  if {$connected} {
    incr wired
  } else {
    lappend candidates $inst
  }
}
if {$gates == 0} {
  error "spares: $::env(SPARE_DEF) holds no spare gate"
}

# signal pins of the candidates, by tile
# Pins are binned rather than wires because a few thousand pins index far
# faster than every Metal1 and Metal2 shape of the block. Each pin is
# binned with the clearance round it, which the summary counts apart: a
# pin within 0.3 um of another net's wire may have no access point.
set tile [expr {int(5.0 * $dbu)}]
set clearance [expr {int(0.3 * $dbu)}]
set pins {}
foreach inst $candidates {
  set own_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend own_nets [[$iterm getNet] getName]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $own_nets]
    for {set tx [expr {([$box xMin] - $clearance) / $tile}]} {$tx <= ([$box xMax] + $clearance) / $tile} {incr tx} {
      for {set ty [expr {([$box yMin] - $clearance) / $tile}]} {$ty <= ([$box yMax] + $clearance) / $tile} {incr ty} {
        dict lappend pins "$tx,$ty" $pin
      }
    }
  }
}

# wires of other nets on Metal1 and Metal2
set covered {}
set near {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set net_name [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] ni {Metal1 Metal2}} continue
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        if {![dict exists $pins "$tx,$ty"]} continue
        foreach pin [dict get $pins "$tx,$ty"] {
          lassign $pin px0 py0 px1 py1 inst_name own_nets
          if {$net_name in $own_nets} continue
          if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            dict set covered $inst_name 1
          } elseif {$x0 < $px1 + $clearance && $x1 > $px0 - $clearance && $y0 < $py1 + $clearance && $y1 > $py0 - $clearance} {
            dict set near $inst_name 1
          }
        }
      }
    }
  }
}

# list
set lines {}
foreach inst $candidates {
  if {![dict exists $covered [$inst getName]]} {
    lappend lines "[$inst getName]\t[[$inst getMaster] getName]"
  }
}
set list [open $::env(SPARE_LIST) w]
foreach line [lsort $lines] {
  puts $list $line
}
close $list
set clear [llength [lmap inst $candidates {
  if {[dict exists $covered [$inst getName]] || [dict exists $near [$inst getName]]} continue
  set inst
}]]
puts "spares: [llength $lines] free of $gates spare gates, $wired wired, [dict size $covered] under a wire of another net;\
  $clear of the free ones with 0.3 um clear of other wires"
