# Database edits and searches for the partition's ECO

proc step_seconds {} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  set ::step_start $now
  return [format "%.1f s" $seconds]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Brackets inside a name are stored escaped, as in the frozen design, so
# that the netlist writes the name back as one identifier.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

proc new_inst {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets whose pins change lose their wires before routing.
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# one-input cells that pass a signal on: buffers, delay cells, inverters
proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $name]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_\d+$} $name]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

# Ports, cells and assignments of a flat structural netlist of one module.
# Escaped names lose their backslash, and a bus port counts bit by bit.
proc net_text {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc read_cell_netlist {path} {
  set input [open $path]
  set text [read $input]
  close $input
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  set ports {}
  set cells {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq "" || $statement eq "endmodule" || [regexp {^(module|wire) } $statement]} continue
    if {[regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^assign (.+) = (.+)$} $statement -> target value]} {
      dict set assigns [net_text $target] [net_text $value]
    } elseif {[regexp {^(\S+) (\\\S+|\S+) \((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        if {[string trim $net] ne ""} {
          lappend pins $pin [net_text $net]
        }
      }
      dict set cells [net_text $name] [list $master $pins]
    } else {
      error "eco: cannot read '$statement' in $path"
    }
  }
  return [dict create ports $ports cells $cells assigns $assigns]
}

# Level of an output held at a constant through buffers from a tie cell,
# or empty.
proc constant_level {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set master [[[$source getInst] getMaster] getName]
    if {[regexp {tielo} $master]} {
      return 0
    }
    if {[regexp {tiehi} $master]} {
      return 1
    }
    set output [repeater_output [$source getInst]]
    if {$output eq "" || [lindex $output 1]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# Puts a gate in front of the data pin of a frozen register: its OLD pin
# takes the register's former data net and its DROP pin SIGNAL. A net never
# takes its driver's name, because sign-off then reads its parasitics as
# missing.
proc gate_in_front {register_name cell name net_name drop_pin old_pin signal} {
  set register [find_inst $register_name]
  if {$register eq "NULL"} {
    error "eco: no register $register_name in the frozen netlist"
  }
  set data [$register findITerm D]
  set old [$data getNet]
  lassign [center $register] x y
  set gate [new_inst $cell $name $x $y]
  $data disconnect
  [$gate findITerm $old_pin] connect $old
  [$gate findITerm $drop_pin] connect $signal
  set output [lindex [lmap iterm [$gate getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  $output connect [new_net $net_name]
  $data connect [$output getNet]
  touch $old
  return $gate
}

# Puts INST on free sites of the region nearest to X Y (its center), with
# free sites to its right that keep the region at the ECO's density.
proc region_place {inst x y} {
  global region_rows occupancy eco_place_density
  set master [$inst getMaster]
  set best ""
  set index 0
  foreach row $region_rows {
    lassign $row row_y x0 site count orient height
    set width [expr {([$master getWidth] + $site - 1) / $site}]
    set span [expr {$width + int(ceil($width * (1.0 / $eco_place_density - 1.0)))}]
    set free [string repeat 0 $span]
    set target [expr {int(round(double($x - $x0) / $site - $width / 2.0))}]
    set target [expr {max(0, min($count - $span, $target))}]
    set sites [lindex $occupancy $index]
    foreach start [list [string first $free $sites $target] [string last $free $sites [expr {$target + $span - 1}]]] {
      if {$start < 0} continue
      set cost [expr {abs($start - $target) * $site + abs($row_y + $height / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $start $span]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: the region is full at [$inst getName]"
  }
  lassign $best cost index start span
  lassign [lindex $region_rows $index] row_y x0 site count orient
  lset occupancy $index [string replace [lindex $occupancy $index] $start [expr {$start + $span - 1}] [string repeat 1 $span]]
  $inst setOrient $orient
  $inst setLocation [expr {$x0 + $start * $site}] $row_y
  $inst setPlacementStatus PLACED
  lappend ::region_names [$inst getName]
}

# Groups of at most LIMIT items {object x y}, cut in halves across the
# longer side until each fits.
proc location_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {(($count + $limit - 1) / $limit) / 2 * $limit}]
  return [concat [location_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [location_groups [lrange $sorted $first end] $limit]]
}

proc group_center {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Nets of a port's buffer tree, each with the count of inverters in front
# of it.
proc tree_nets {net} {
  set found [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads $current] {
      set output [repeater_output [$iterm getInst]]
      if {$output eq ""} continue
      lassign $output pin inverting
      set next [$pin getNet]
      if {$next eq "NULL" || [dict exists $found $next]} continue
      dict set found $next [expr {([dict get $found $current] + $inverting) % 2}]
      lappend queue $next
    }
  }
  return $found
}

# buffer levels between a clock net and the registers it reaches
proc clock_height {net} {
  if {[dict exists $::clock_heights $net]} {
    return [dict get $::clock_heights $net]
  }
  set height 0
  foreach iterm [loads $net] {
    set output [repeater_output [$iterm getInst]]
    if {$output eq ""} continue
    set next [[lindex $output 0] getNet]
    if {$next ne "NULL"} {
      set height [expr {max($height, [clock_height $next] + 1)}]
    }
  }
  dict set ::clock_heights $net $height
  return $height
}

# Hang point in a port's tree for loads at X Y: of the nets that carry the
# port's polarity, are driven by a cell and have room for one more load,
# the one whose signal would reach X Y first over buffered wire.
proc hang_net {port x y} {
  set best NULL
  set best_arrival 0
  dict for {net inverted} [tree_nets [[$::block findBTerm $port] getNet]] {
    set source [driver $net]
    if {$inverted || $source eq "NULL" || [llength [loads $net]] >= $::fanout_limit} continue
    lassign [center [$source getInst]] sx sy
    set pin [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]
    set arrival [expr {[get_property $pin arrival_max_rise] +
      $::buffered_wire_delay * (abs($sx - $x) + abs($sy - $y)) / $::dbu / 1000.0}]
    if {$best eq "NULL" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq "NULL"} {
    error "eco: the tree of $port has no net with room"
  }
  return $best
}

# Next flops of a scan path from NET: scan data pins and the OUT port,
# reached directly or through repeaters, inverter pairs included.
proc scan_successors {net out_port {inverted 0} {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port && !$inverted} {
      lappend found port
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {!$inverted} {
        lappend found $inst
      }
    } elseif {$depth < 8} {
      set output [repeater_output $inst]
      if {$output ne "" && [[lindex $output 0] getNet] ne "NULL"} {
        lappend found {*}[scan_successors [[lindex $output 0] getNet] $out_port \
          [expr {($inverted + [lindex $output 1]) % 2}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc scan_chain_length {chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set net [[$::block findBTerm $in_port] getNet]
  set count 0
  while 1 {
    set next [scan_successors $net $out_port]
    if {$next eq "port"} {
      return $count
    }
    if {[llength $next] != 1} {
      error "eco: chain $chain branches or ends after $count flops"
    }
    incr count
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
}

# Last flop of a chain, and the input of the buffer behind it on the way
# to the chain's output port.
proc chain_end {chain} {
  set out_port "scan_out\[$chain\]"
  set net [[$::block findBTerm $out_port] getNet]
  set port_input NULL
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "eco: $out_port has no driver"
    }
    set inst [$source getInst]
    if {[$inst findITerm SCD] ne "NULL"} break
    if {[repeater_output $inst] eq ""} {
      error "eco: $out_port is driven through [$inst getName], which is no buffer"
    }
    set port_input [$inst findITerm A]
    set net [$port_input getNet]
  }
  if {$port_input eq "NULL"} {
    error "eco: $out_port has no buffer after its last flop"
  }
  return [list $inst $port_input]
}

# Appends REGISTERS to a chain in bands across the region, from the end
# nearer the chain's last flop, whose output a tap takes. The port's buffer
# moves to the last new register, which must not be a possible first
# synchronizer stage. Returns the tapped net.
proc extend_chain {chain registers} {
  lassign [chain_end $chain] tail port_input
  set band [expr {int($::scan_band_height * $::dbu)}]
  set keyed {}
  foreach inst $registers {
    lassign [center $inst] x y
    set row [expr {($y - $::region_y0) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
  lassign [center $tail] tx ty
  lassign [center [lindex $order 0]] fx fy
  lassign [center [lindex $order end]] lx ly
  if {abs($lx - $tx) + abs($ly - $ty) < abs($fx - $tx) + abs($fy - $ty)} {
    set order [lreverse $order]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![feeds_one_flop [lindex $order $index]]} break
  }
  if {$index < 0} {
    error "eco: every new register for chain $chain feeds one flop only"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set tail_net [[$tail findITerm Q] getNet]
  set tap [new_inst $::tap_buffer_cell "squelch_scan_tap$chain" $tx $ty]
  [$tap findITerm A] connect $tail_net
  set previous [new_net "${::squelch_prefix}scan_in\[$chain\]"]
  [$tap findITerm X] connect $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $port_input disconnect
  $port_input connect $previous
  touch $tail_net
  return $tail_net
}

# frozen cells whose place, orientation or cell differ from the start
proc frozen_changes {} {
  set changed {}
  foreach inst $::frozen_insts place $::frozen_places {
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      lappend changed [$inst getName]
    }
  }
  return $changed
}

proc lock_frozen {} {
  foreach inst $::frozen_insts status $::frozen_status {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_frozen {} {
  foreach inst $::frozen_insts status $::frozen_status {
    $inst setPlacementStatus $status
  }
  set changed [frozen_changes]
  if {[llength $changed]} {
    error "eco: [llength $changed] frozen cells moved or changed, [lrange $changed 0 9]"
  }
}

# New cells in the region join the group that the legalizer keeps there.
proc legalize {} {
  global eco_group frozen_set region_x0 region_y0 region_x1 region_y1
  set members {}
  foreach inst [$eco_group getInsts] {
    dict set members $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen_set $inst] || [dict exists $members $inst]} continue
    lassign [center $inst] x y
    if {$x > $region_x0 && $x < $region_x1 && $y > $region_y0 && $y < $region_y1} {
      $eco_group addInst $inst
    }
  }
  detailed_placement
  check_placement
}

# Keys of the tiles that a box covers, for the searches of the pin
# clearance.
proc tile_keys {x0 y0 x1 y1} {
  set size [expr {int($::clearance_tile * $::dbu)}]
  set keys {}
  for {set tx [expr {$x0 / $size}]} {$tx <= $x1 / $size} {incr tx} {
    for {set ty [expr {$y0 / $size}]} {$ty <= $y1 / $size} {incr ty} {
      lappend keys "$tx,$ty"
    }
  }
  return $keys
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# Metal1 and Metal2 shapes of the untouched frozen wires, vias whose
# lower layer is one of them included, by tile.
proc held_pin_shapes {} {
  set tiles {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $::frozen_nets {
    if {[dict exists $::touched_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach key [tile_keys {*}$box] {
        dict lappend tiles $key $box
      }
    }
  }
  return $tiles
}

# whether a held shape comes within the clearance of a signal pin of INST
proc pins_blocked {inst} {
  set margin [expr {int($::pin_clearance * $::dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach key [tile_keys $x0 $y0 $x1 $y1] {
      if {![dict exists $::held_shapes $key]} continue
      foreach shape [dict get $::held_shapes $key] {
        if {[overlaps $shape $x0 $y0 $x1 $y1]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc index_cell {inst} {
  set box [$inst getBBox]
  foreach key [tile_keys [$box xMin] [$box yMin] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] {
    dict lappend ::cell_tiles $key $inst
  }
}

proc sites_taken {inst x0 y0 x1 y1} {
  foreach key [tile_keys $x0 $y0 [expr {$x1 - 1}] [expr {$y1 - 1}]] {
    if {![dict exists $::cell_tiles $key]} continue
    foreach other [dict get $::cell_tiles $key] {
      if {$other eq $inst} continue
      set box [$other getBBox]
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x0 $y0 $x1 $y1]} {
        return 1
      }
    }
  }
  return 0
}

# Moves INST to the nearest free sites, within the rows and sites of the
# search, where its pins are clear, upright or mirrored; a cell of the
# ECO's group stays in the region. Returns 0 where there is none.
proc clear_pins {inst} {
  global region_x0 region_y0 region_x1 region_y1
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set grouped [expr {[$inst getGroup] ne "NULL"}]
  set candidates {}
  foreach row $::core_rows {
    lassign $row row_y row_x0 row_x1 site row_orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $::clearance_rows * $height} continue
    set first [expr {$row_x0 + $site * max(0, ($x - $row_x0) / $site - $::clearance_sites)}]
    set last [expr {min($row_x1 - $width, $row_x0 + $site * (($x - $row_x0) / $site + $::clearance_sites))}]
    for {set cx $first} {$cx <= $last} {incr cx $site} {
      lappend candidates [list [expr {abs($cx - $x) + $dy}] $cx $row_y $row_orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost cx cy row_orient
    if {$grouped && ($cx < $region_x0 || $cx + $width > $region_x1 || $cy < $region_y0 || $cy + $height > $region_y1)} continue
    if {[sites_taken $inst $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]} continue
    foreach try [list $row_orient [dict get {R0 MY MX R180} $row_orient]] {
      $inst setOrient $try
      $inst setLocation $cx $cy
      if {![pins_blocked $inst]} {
        index_cell $inst
        return 1
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  return 0
}
