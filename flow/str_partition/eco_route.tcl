# str_partition ECO routing: touched and new nets around the kept wires

source flow/str_partition/eco_settings.tcl
source flow/common/libraries.tcl
read_def $eco_dir/6_eco_placed.def
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_partition/eco_edit.tcl

set block [ord::get_db_block]
set step_start [clock milliseconds]

# kept wires
# The router moves routed wires of other nets to make way, whatever their
# wire type or dont_touch, but never a special wire. Every net that still
# has its wire therefore becomes special here, with each shape of its wire
# as a special box, and only the touched and new nets are routed. Patches
# have odd sizes, which a special wire cannot be written with, so the held
# nets drop their boxes again before the DEF is written. The splice then
# takes the routed nets' wires from it into the placed DEF, whose kept
# wires stay as they were written.
# A special wire keeps other wires only at the default spacing, so nets
# with a non-default rule (the clock tree's trunk) stay as they are and are
# routed first, which keeps them in place and their rule's spacing around
# them (eco_route_hook). The splice and the wire check hold them to their
# frozen wires.
set held {}
set trunk_nets {}
set to_route {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend to_route $net
    }
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held as special wires, [llength $trunk_nets] trunk nets kept in place, [llength $to_route] nets to route ([step_seconds])"

# global and detailed route
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $eco_dir/6_eco_congestion.rpt
source $eco_route_hook
set antennas [check_antennas -report_file $eco_dir/6_eco_antenna.rpt]
set violations 0
set report [open $eco_dir/6_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
set routed 0
set open_nets {}
foreach net $to_route {
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend open_nets [$net getName]
  }
}
puts "eco: $routed of [llength $to_route] nets routed, $violations router violations, $antennas antenna violations ([step_seconds])"

# A diode would change the placement that the splice keeps, so antennas
# that the router leaves stop the stage, as do violations and open nets.
if {$violations > 0 || $antennas > 0 || [llength $open_nets] > 0} {
  error "eco: the route is not clean: $violations violations, $antennas antenna violations, [llength $open_nets] nets without wire [lrange $open_nets 0 9]"
}

foreach net $held {
  $net destroySWires
  $net clearSpecial
}
write_def $eco_dir/6_eco_route.def
