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

# patch gates
# A gate's level is one more than the deepest gate that drives it.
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
foreach name [lsort -dictionary [dict keys $patch_cells]] {
  gate_level $name
}
puts "eco: patch of [dict size $patch_cells] gates in [tcl::mathfunc::max {*}[dict values $levels]] levels"

# free spares
proc spare_tie {inst} {
  expr {[string match "$::spare_prefix*" [$inst getName]] && [[$inst getMaster] getName] eq $::spare_tie_cell}
}
set free_insts {}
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
    lappend free_insts $inst
  } else {
    incr taken_count
  }
}

# reachable pins
# The router keeps every wire that the ECO does not touch, so a spare with
# a pin under another net's Metal1 or Metal2 wire, or under a via on them,
# cannot be wired. Its own tie nets do not count, since they are touched
# once it is taken.
set tile [expr {int($clearance_tile * $dbu)}]
set held_shapes {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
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
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
    for {set tx [expr {[$shape xMin] / $tile}]} {$tx <= [$shape xMax] / $tile} {incr tx} {
      for {set ty [expr {[$shape yMin] / $tile}]} {$ty <= [$shape yMax] / $tile} {incr ty} {
        dict lappend held_shapes "$tx,$ty" $box
      }
    }
  }
}
proc pin_blocked {iterm own_nets} {
  set box [$iterm getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
    for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
      if {![dict exists $::held_shapes "$tx,$ty"]} continue
      foreach shape [dict get $::held_shapes "$tx,$ty"] {
        lassign $shape sx0 sy0 sx1 sy1 net
        if {$net in $own_nets} continue
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}
set free {}
set blocked {}
foreach inst $free_insts {
  set own_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend own_nets [[$iterm getNet] getName]
    }
  }
  set reachable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[pin_blocked $iterm $own_nets]} {
      set reachable 0
    }
  }
  if {$reachable} {
    dict lappend free [[$inst getMaster] getName] [list [$inst getName] {*}[center $inst]]
  } else {
    lappend blocked [$inst getName]
  }
}
puts "eco: free spares that can be wired: [join [lmap master $spare_cells {
  format "%s %d" $master [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
}] {, }]; $taken_count spares in use, [llength $blocked] free ones with a pin under a kept wire"

# The spares of the squelch's clock delays (metal_settings.tcl) must be free
# and wirable, and the mapping does not see them.
set clock_delay_insts {}
foreach {load_pins spare_names} $clock_delays {
  foreach spare_name $spare_names {
    set found 0
    dict for {master items} $free {
      set kept {}
      foreach item $items {
        if {[lindex $item 0] eq $spare_name} {
          set found 1
        } else {
          lappend kept $item
        }
      }
      dict set free $master $kept
    }
    if {!$found} {
      set master [[[find_inst $spare_name] getMaster] getName]
      error "eco: clock delay spare $spare_name is not a free spare that can be wired;\
        free ones of $master: [lmap item [dict get $free $master] {format "%s (%.0f, %.0f)" {*}[lreplace $item 1 2 [expr {[lindex $item 1] / double($dbu)}] [expr {[lindex $item 2] / double($dbu)}]]}]"
    }
  }
}

# mapping
# scripts/spare_assign.py maps the gates onto the free spares by its written
# rule and then improves the paths by a timing model at the slow corner.
# It reads the frozen nets' pins, arrivals and slacks and the load pin's
# required time, taken here from the start layout's slow parasitics, and
# fails with the gates that have no spare within reach.
read_spef -corner slow $start_dir/final_slow.spef
proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_list {items} {
  return "\[[join $items ,]\]"
}
proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc edge_time {iterm property combine} {
  set pin [pin_of $iterm]
  tcl::mathfunc::$combine {*}[lmap edge {rise fall} {get_property $pin ${property}_$edge}]
}

set gates {}
dict for {name cell} $patch_cells {
  lassign $cell master pins
  set inputs {}
  foreach {pin net} $pins {
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output $net
    } else {
      lappend inputs [json_text $net]
    }
  }
  lappend gates [format {{"name": %s, "cell": %s, "output": %s, "inputs": %s, "level": %d}} \
    [json_text $name] [json_text $master] [json_text $output] [json_list [lsort -unique $inputs]] [dict get $levels $name]]
}
set spares {}
dict for {master items} $free {
  foreach item $items {
    lassign $item name x y
    lappend spares [format {{"name": %s, "cell": %s, "x": %d, "y": %d}} [json_text $name] [json_text $master] $x $y]
  }
}
set frozen {}
set frozen_nets {}
dict for {port name} $input_nets {
  set net [find_net $name]
  set source [driver $net]
  set pins [lmap iterm [$net getITerms] {json_list [center [$iterm getInst]]}]
  dict set frozen_nets $port [list $net $source $pins [edge_time $source arrival_max max] \
    [edge_time $source slack_max min] [edge_time $source slew_max max]]
}
set load_required [expr {[edge_time $load_iterm arrival_max max] + [edge_time $load_iterm slack_max min]}]

# What new wire costs each frozen net, measured by the timer: the worst
# slack through its driver and the driver's slew, with its extracted wire
# replaced by the same capacitance lumped, and by probe_load pF more. The
# cost per micron takes wire_capacitance per micron; the room is the wire
# that brings the driver's slew to slew_target. The net is left with its
# lumped wire, and nothing below reads the timer again.
set corner [sta::cmd_corner]
dict for {port items} $frozen_nets {
  lassign $items net source pins arrival slack slew
  set sta_net [get_nets [$net getName]]
  set lumped [expr {[$sta_net wire_capacitance $corner max] * 1e12}]
  set_load $lumped $sta_net
  set slack_a [edge_time $source slack_max min]
  set slew_a [edge_time $source slew_max max]
  set_load [expr {$lumped + $probe_load}] $sta_net
  set slack_b [edge_time $source slack_max min]
  set slew_b [edge_time $source slew_max max]
  set_load $lumped $sta_net
  set cost [expr {max(0.0, $slack_a - $slack_b) / $probe_load * $wire_capacitance}]
  set slew_cost [expr {max(1e-9, $slew_b - $slew_a) / $probe_load * $wire_capacitance}]
  set room [expr {max(0.0, $slew_target - $slew) / $slew_cost}]
  lappend frozen [format {%s: {"pins": %s, "arrival": %.4f, "slack": %.4f, "cost": %.6f, "slew": %.4f, "room": %.1f}} \
    [json_text $port] [json_list $pins] $arrival $slack $cost $slew $room]
}
set problem [open $eco_dir/6_metal_problem.json w]
puts $problem "{"
puts $problem "\"settings\": {\"dbu\": $dbu, \"reach\": $spare_reach, \"frozen_weight\": $frozen_pin_weight,\
  \"gate_delay\": $gate_delay, \"wire_delay\": $wire_delay, \"seed\": $mapping_seed,\
  \"steps\": $mapping_steps, \"temperature\": $mapping_temperature},"
puts $problem "\"gates\": [json_list $gates],"
puts $problem "\"spares\": [json_list $spares],"
puts $problem "\"frozen\": {[join $frozen ,]},"
puts $problem "\"load\": {\"place\": [json_list [center [$load_iterm getInst]]], \"required\": $load_required},"
puts $problem "\"output\": [json_text $output_port]"
puts $problem "}"
close $problem

if {[catch {exec python3 scripts/spare_assign.py --problem $eco_dir/6_metal_problem.json \
    --mapping $eco_dir/6_metal_mapping.tsv --report $eco_dir/6_metal_spares.rpt} result]} {
  error "eco: mapping failed: $result"
}
puts "eco: [string map {"\n" "\neco: "} $result]"
set mapped {}
set order {}
set mapping_file [open $eco_dir/6_metal_mapping.tsv]
foreach line [split [string trim [read $mapping_file]] "\n"] {
  lassign [split $line "\t"] name spare_name
  set spare [find_inst $spare_name]
  dict set mapped $name [list $spare_name {*}[center $spare]]
  lappend order $name
}
close $mapping_file
if {[llength $order] != [dict size $patch_cells]} {
  error "eco: $eco_dir/6_metal_mapping.tsv maps [llength $order] of [dict size $patch_cells] gates"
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
foreach name $order {
  lassign [dict get $patch_cells $name] master pins
  lassign [dict get $mapped $name] spare_name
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
}
touch [$load_iterm getNet]
$load_iterm disconnect
$load_iterm connect [find_net "$patch_output_prefix$output_port"]
puts "eco: [llength $order] gates on spares, $load_inst/$load_pin moved from $load_net to $patch_output_prefix$output_port ([step_seconds])"

# clock delays
# Each entry of clock_delays (metal_settings.tcl) puts its spares in series
# in front of its load pins, which must share one clock net: the first
# spare takes that net, each spare drives the next, and the load pins move
# to the last one's output. The new nets are clock nets with the rule of the
# net they split.
set delay_index 0
foreach {load_pins spare_names} $clock_delays {
  set load_iterms [lmap load $load_pins {
    lassign [split $load /] inst_name pin_name
    [find_inst $inst_name] findITerm $pin_name
  }]
  set clock_net [[lindex $load_iterms 0] getNet]
  if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
    error "eco: [lindex $load_pins 0] is on no clock net"
  }
  foreach iterm $load_iterms load $load_pins {
    if {[$iterm getNet] ne $clock_net} {
      error "eco: clock delay loads $load_pins are not on one net"
    }
  }
  set clock_rule [$clock_net getNonDefaultRule]
  set source $clock_net
  foreach spare_name $spare_names {
    set spare [find_inst $spare_name]
    set input {}
    set output ""
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} { set output $iterm } else { lappend input $iterm }
    }
    if {[llength $input] != 1 || $output eq ""} {
      error "eco: clock delay spare $spare_name is no buffer"
    }
    touch [$input getNet]
    $input disconnect
    $input connect $source
    set net [new_net "squelch_clock_delay_$delay_index"]
    incr delay_index
    $net setSigType CLOCK
    if {$clock_rule ne "NULL"} {
      $net setNonDefaultRule $clock_rule
    }
    $output connect $net
    set source $net
  }
  touch $clock_net
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $source
  }
  puts "eco: clock delay: [join $spare_names { then }] in front of [join $load_pins {, }]"
}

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
