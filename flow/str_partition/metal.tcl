# str_partition metal-only ECO: the release patch wired onto free spare cells

source flow/str_partition/metal_settings.tcl
source flow/common/libraries.tcl
read_db $start_dir/final.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/str_partition/eco_edit.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step_start [clock milliseconds]
set touched_nets {}

# start inventory
# No cell may be added, removed, moved, turned or resized, fill included.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: start layout $start_dir/final.odb, [dict size $start_cells] cells ([step_seconds])"

# patch netlist and port map
set netlist [read_cell_netlist $patch_netlist]
set patch_ports [dict get $netlist ports]
set patch_cells [dict get $netlist cells]
if {[dict size [dict get $netlist assigns]]} {
  error "eco: $patch_netlist has assignments: [dict get $netlist assigns]"
}
set input_nets {}
set load_pin ""
set output_port ""
set map [open $port_map]
foreach line [split [string trim [read $map]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    load { lassign $fields - load_inst load_pin load_net }
    output { set output_port [lindex $fields 1] }
    input { dict set input_nets [lindex $fields 1] [lindex $fields 2] }
    default { error "eco: cannot read '$line' in $port_map" }
  }
}
close $map
foreach {bit direction} $patch_ports {
  if {$direction eq "input" && ![dict exists $input_nets $bit]} {
    error "eco: $port_map gives no net for patch input $bit"
  }
  if {$direction eq "output" && $bit ne $output_port} {
    error "eco: patch output $bit is not $output_port of $port_map"
  }
}
if {$load_pin eq "" || $output_port eq ""} {
  error "eco: $port_map names no load pin or output"
}
set load_iterm [[find_inst $load_inst] findITerm $load_pin]
if {[[$load_iterm getNet] getName] ne [[find_net $load_net] getName]} {
  error "eco: $load_inst/$load_pin is not on $load_net"
}

# patch gates, inputs first
# A gate's level is one more than the deepest gate that drives it; gates of
# one level go in name order.
set drivers {}
foreach name [dict keys $patch_cells] {
  lassign [dict get $patch_cells $name] master pins
  if {$master ni $spare_cells} {
    error "eco: patch gate $name is a $master, which no spare is"
  }
  set mterms [lmap mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
  if {[lsort $mterms] ne [lsort [dict keys $pins]]} {
    error "eco: patch gate $name leaves pins of $master open"
  }
  foreach {pin net} $pins {
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set drivers $net $name
    }
  }
}
proc gate_level {name} {
  if {[dict exists $::levels $name]} {
    return [dict get $::levels $name]
  }
  set level 1
  lassign [dict get $::patch_cells $name] master pins
  foreach {pin net} $pins {
    if {[dict exists $::drivers $net] && [dict get $::drivers $net] ne $name} {
      set level [expr {max($level, [gate_level [dict get $::drivers $net]] + 1)}]
    }
  }
  dict set ::levels $name $level
  return $level
}
set levels {}
set order [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 \
  [lmap name [dict keys $patch_cells] {list $name [gate_level $name]}]]]
set order [lmap item $order {lindex $item 0}]
puts "eco: patch of [llength $order] gates in [tcl::mathfunc::max {*}[dict values $levels]] levels"

# free spares
proc spare_tie {inst} {
  expr {[string match "$::spare_prefix*" [$inst getName]] && [[$inst getMaster] getName] eq $::spare_tie_cell}
}
set free {}
set taken_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "$spare_prefix*" [$inst getName]] || $master ni $spare_cells} continue
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set is_free 0 }
    } elseif {$net eq "NULL" || [driver $net] eq "NULL" || ![spare_tie [[driver $net] getInst]]} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $master [list [$inst getName] {*}[center $inst]]
  } else {
    incr taken_count
  }
}
puts "eco: free spares [join [lmap master $spare_cells {
  format "%s %d" $master [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
}] {, }]; $taken_count spares in use"

# mapping rule
# Each gate, from the output back to the inputs, takes the free spare of
# its cell with the least sum of manhattan distances to the pins that it
# connects to and that are placed: for each frozen input net the nearest of
# its pins, since the net is routed anew, counted frozen_pin_weight times,
# the load pin for the patch output,
# and the spares of gates mapped before it on its nets. Ties go to the
# first spare by name. Then, in the same order and until nothing moves
# (five rounds at most), each gate moves to a free spare that is strictly
# nearer by that sum, with every other gate placed. A spare more than
# spare_reach outside the box around the pins it is nearest to is out of
# reach. Each item of a gate's pins is a list of places, of which the
# nearest counts.
set frozen_pins {}
dict for {port name} $input_nets {
  dict set frozen_pins $port [lmap iterm [[find_net $name] getITerms] {center [$iterm getInst]}]
}
proc net_points {net self} {
  set points {}
  if {[dict exists $::frozen_pins $net]} {
    for {set copy 0} {$copy < $::frozen_pin_weight} {incr copy} {
      lappend points [dict get $::frozen_pins $net]
    }
  } elseif {$net eq $::output_port} {
    lappend points [list [center [$::load_iterm getInst]]]
  }
  foreach name [dict keys $::mapped] {
    if {$name eq $self} continue
    lassign [dict get $::patch_cells $name] master pins
    if {$net in [dict values $pins]} {
      lappend points [list [lrange [dict get $::mapped $name] 1 2]]
    }
  }
  return $points
}

proc gate_points {name} {
  lassign [dict get $::patch_cells $name] master pins
  set points {}
  foreach net [lsort -unique [dict values $pins]] {
    lappend points {*}[net_points $net $name]
  }
  return $points
}

proc nearest_place {places x y} {
  set best ""
  foreach place $places {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$place]
    }
  }
  return $best
}

proc spare_cost {points x y} {
  set sum 0
  foreach places $points {
    incr sum [lindex [nearest_place $places $x $y] 0]
  }
  return $sum
}

proc outside {points x y} {
  set nearest [lmap places $points {lrange [nearest_place $places $x $y] 1 2}]
  set xs [lmap point $nearest {lindex $point 0}]
  set ys [lmap point $nearest {lindex $point 1}]
  expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]) +
        max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}
}

# the free spare of MASTER nearest to POINTS, as {sum name x y}, or empty
proc nearest_spare {master points} {
  set best ""
  if {![dict exists $::free $master]} {
    return $best
  }
  foreach spare [lsort -dictionary -index 0 [dict get $::free $master]] {
    lassign $spare spare_name x y
    set sum [spare_cost $points $x $y]
    if {$best eq "" || $sum < [lindex $best 0]} {
      set best [list $sum $spare_name $x $y]
    }
  }
  return $best
}

proc take_spare {name master spare} {
  lassign $spare sum spare_name x y
  dict set ::mapped $name [list $spare_name $x $y]
  dict set ::free $master [lsearch -all -inline -not -index 0 [dict get $::free $master] $spare_name]
}

set mapped {}
set unmapped {}
foreach name $order {
  set master [lindex [dict get $patch_cells $name] 0]
  set best [nearest_spare $master [gate_points $name]]
  if {$best eq ""} {
    lappend unmapped "$name ($master)"
    continue
  }
  take_spare $name $master $best
}
if {[llength $unmapped]} {
  error "eco: [llength $unmapped] of [llength $order] gates have no free spare of their cell: [join $unmapped {, }]"
}
set initial_cost 0
foreach name $order {
  incr initial_cost [spare_cost [gate_points $name] {*}[lrange [dict get $mapped $name] 1 2]]
}

set moves 0
for {set round 1} {$round <= 5} {incr round} {
  set moved 0
  foreach name $order {
    set master [lindex [dict get $patch_cells $name] 0]
    set points [gate_points $name]
    lassign [dict get $mapped $name] spare_name x y
    set best [nearest_spare $master $points]
    if {$best ne "" && [lindex $best 0] < [spare_cost $points $x $y]} {
      dict lappend free $master [list $spare_name $x $y]
      take_spare $name $master $best
      incr moved
    }
  }
  incr moves $moved
  if {$moved == 0} break
}
set final_cost 0
foreach name $order {
  incr final_cost [spare_cost [gate_points $name] {*}[lrange [dict get $mapped $name] 1 2]]
}
puts [format "eco: gates mapped, sum of distances %.0f um, %.0f um after %d moves in %d rounds" \
  [um $initial_cost] [um $final_cost] $moves [expr {min($round, 5)}]]

set reach [expr {$spare_reach * $dbu}]
foreach name $order {
  lassign [dict get $mapped $name] spare_name x y
  set far [outside [gate_points $name] $x $y]
  dict lappend mapped $name $far
  if {$far > $reach} {
    lappend unmapped [format "%s (%s on %s, %.0f um outside its pins)" $name \
      [lindex [dict get $patch_cells $name] 0] $spare_name [um $far]]
  }
}
if {[llength $unmapped]} {
  error "eco: [llength $unmapped] of [llength $order] gates have no free spare within $spare_reach um: [join $unmapped {, }]"
}

# rewiring
# Each spare input leaves its tie net for the patch's net, each spare output
# takes a new net or the patch output, and the load pin moves to that.
proc patch_net {net} {
  if {[dict exists $::input_nets $net]} {
    return [find_net [dict get $::input_nets $net]]
  }
  if {$net eq $::output_port} {
    return [new_net "$::patch_output_prefix$net"]
  }
  return [new_net "${::patch_net_prefix}_[string trim $net _]"]
}
set report [open $eco_dir/6_metal_spares.rpt w]
puts $report [format "%-8s %-16s %-26s %10s %10s %8s" gate cell spare x_um y_um outside_um]
foreach name $order {
  lassign [dict get $patch_cells $name] master pins
  lassign [dict get $mapped $name] spare_name x y far
  set spare [find_inst $spare_name]
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    set target [patch_net $net]
    $iterm connect $target
    if {[$target getWire] ne "NULL"} {
      touch $target
    }
  }
  lassign [$spare getLocation] lx ly
  puts $report [format "%-8s %-16s %-26s %10.2f %10.2f %8.1f" $name $master $spare_name [um $lx] [um $ly] [um $far]]
}
close $report
touch [$load_iterm getNet]
$load_iterm disconnect
$load_iterm connect [find_net "$patch_output_prefix$output_port"]
puts "eco: [llength $order] gates on spares, $load_inst/$load_pin moved from $load_net to $patch_output_prefix$output_port ([step_seconds])"

# nothing placed may have changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_cells $name]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco: cells changed: [lrange $changed 0 9]"
}

# hand-over to the router
# Touched nets lose their wires; every other wire stays (eco_route.tcl).
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $eco_dir/6_eco_touched.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] "\n"]
close $touched_file
puts "eco: [dict size $touched_nets] frozen nets touched, 0 cells added, moved, removed or resized"

write_def $eco_dir/6_eco_placed.def
puts "eco: placed ([step_seconds])"
