# str_partition release ECO: the release patch as new cells on the squelch ECO's partition

source flow/str_partition/release_settings.tcl
source flow/common/libraries.tcl
read_db $start_dir/final.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_partition/eco_edit.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step_start [clock milliseconds]
set touched_nets {}

# start inventory
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
remove_fillers
set frozen_insts [$block getInsts]
set frozen_status [lmap inst $frozen_insts {$inst getPlacementStatus}]
set frozen_places [lmap inst $frozen_insts {list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]}]
set frozen_nets [$block getNets]
set frozen_set {}
foreach inst $frozen_insts {
  dict set frozen_set $inst 1
}
set frozen_dont_touch {}
foreach object [concat $frozen_insts $frozen_nets] {
  if {[$object isDoNotTouch]} {
    dict set frozen_dont_touch $object 1
  }
}
puts "eco: start layout $start_dir/final.odb, [llength $frozen_insts] cells, $fill_count fill cells removed ([step_seconds])"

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

# input buffers
# One buffer for each frozen net that the patch reads, on the driver's
# place; the legalizer takes it to the nearest free sites.
set buffered {}
set port_nets {}
set anchors {}
set buffer_drivers {}
set index 0
foreach port [lsort -dictionary [dict keys $input_nets]] {
  set net [find_net [dict get $input_nets $port]]
  if {$net eq "NULL" || [driver $net] eq "NULL"} {
    error "eco: patch input $port reads [dict get $input_nets $port], which has no driver"
  }
  if {$port eq $unbuffered_input} {
    dict set port_nets $port $net
    touch $net
    continue
  }
  if {![dict exists $buffered $net]} {
    set source [[driver $net] getInst]
    lassign [center $source] x y
    set buffer [new_inst $input_buffer_cell "$input_buffer_prefix$index" \
      [expr {$x - [[$db findMaster $input_buffer_cell] getWidth] / 2}] [lindex [$source getLocation] 1]]
    [$buffer findITerm A] connect $net
    set output [new_net "${patch_net_prefix}_input$index"]
    [$buffer findITerm X] connect $output
    touch $net
    dict set buffered $net $output
    lappend anchors [center $source]
    lappend buffer_drivers $buffer $source
    incr index
  }
  dict set port_nets $port [dict get $buffered $net]
}
lappend anchors [center [$load_iterm getInst]]
puts "eco: [dict size $buffered] input buffers for [dict size $input_nets] patch inputs, $unbuffered_input read unbuffered"

# patch cells
proc patch_net {net} {
  if {[dict exists $::port_nets $net]} {
    return [dict get $::port_nets $net]
  }
  if {$net eq $::output_port} {
    return [new_net "$::patch_output_prefix$net"]
  }
  return [new_net "${::patch_net_prefix}_[string trim $net _]"]
}
set patch_insts {}
dict for {name cell} $patch_cells {
  lassign $cell master pins
  set inst [new_inst $master "$patch_cell_prefix[string trim $name _]" 0 0]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [patch_net $net]
  }
  lappend patch_insts $inst
}
foreach inst $patch_insts {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "eco: patch cell [$inst getName] has the name of a net"
  }
}
touch [$load_iterm getNet]
$load_iterm disconnect
$load_iterm connect [find_net "$patch_output_prefix$output_port"]
puts "eco: [llength $patch_insts] patch cells, $load_inst/$load_pin moved from $load_net to $patch_output_prefix$output_port ([step_seconds])"

# region
set xs [lmap point $anchors {lindex $point 0}]
set ys [lmap point $anchors {lindex $point 1}]
set margin [expr {int($release_margin * $dbu)}]
set region_x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set region_y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set region_x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set region_y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
puts [format "eco: region %.2f %.2f to %.2f %.2f um" [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1]]
set region_file [open $eco_dir/6_release_region.txt w]
puts $region_file [format "%.3f %.3f %.3f %.3f" [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1]]
close $region_file

# placement targets
# A few rounds of pulling each patch cell to the mean of its nets' pins,
# with the buffers and the load as fixed points.
set in_patch {}
foreach inst $patch_insts {
  dict set in_patch $inst 1
  dict set position $inst [list [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}]]
}
set net_members {}
set net_anchors {}
set inst_nets {}
foreach inst $patch_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [dict exists $net_members $net]} continue
    set members {}
    set fixed {}
    foreach other [$net getITerms] {
      if {[dict exists $in_patch [$other getInst]]} {
        lappend members [$other getInst]
      } else {
        lappend fixed [center [$other getInst]]
      }
    }
    dict set net_members $net $members
    dict set net_anchors $net $fixed
    foreach member $members {
      dict lappend inst_nets $member $net
    }
  }
}
proc place_patch {weights} {
  foreach inst $::patch_insts {
    dict set ::position $inst [list [expr {($::region_x0 + $::region_x1) / 2}] [expr {($::region_y0 + $::region_y1) / 2}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    set centers {}
    dict for {net members} $::net_members {
      set points [concat [lmap inst $members {dict get $::position $inst}] [dict get $::net_anchors $net]]
      if {[llength $points] < 2} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set weight [expr {[dict get $weights $net] / ([llength $points] - 1.0)}]
      dict set centers $net [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] $weight]
    }
    foreach inst $::patch_insts {
      set x 0.0
      set y 0.0
      set weight 0.0
      foreach net [dict get $::inst_nets $inst] {
        if {![dict exists $centers $net]} continue
        lassign [dict get $centers $net] cx cy w
        set x [expr {$x + $w * $cx}]
        set y [expr {$y + $w * $cy}]
        set weight [expr {$weight + $w}]
      }
      if {$weight > 0} {
        dict set ::position $inst [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
  foreach inst $::patch_insts {
    lassign [dict get $::position $inst] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
set weights {}
foreach net [dict keys $net_members] {
  dict set weights $net 1.0
}
place_patch $weights

# slack through the new cells, for the log
proc new_cell_slack {label} {
  set outputs {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_set $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set through [get_pins $outputs]
  set setup [[lindex [find_timing_paths -path_delay max -corner slow -through $through] 0] slack]
  set hold [[lindex [find_timing_paths -path_delay min -corner fast -through $through] 0] slack]
  puts [format "eco: through the %d new cells, setup slack %.3f ns at the slow corner, hold slack %.3f ns at the fast corner, %s" \
    [llength $outputs] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $label]
}

# legalization
# Only new cells move or change: every start cell is locked around the
# legalizer, and cells and nets of the start layout are held by dont_touch
# through repair, which then buffers and sizes only new nets and cells.
global_connect
lock_frozen
detailed_placement
unlock_frozen

# pin clearance
# A new cell whose pins come within the clearance of a kept Metal1 or
# Metal2 wire takes the nearest clear sites, upright or mirrored, with the
# widest clearance found close by and a narrower one further out.
set core_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend core_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
proc clear_new_cells {} {
  set ::held_shapes [held_pin_shapes]
  set ::cell_tiles {}
  foreach inst [$::block getInsts] {
    index_cell $inst
  }
  set moves {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_set $inst]} continue
    lassign [$inst getLocation] x y
    set placed 0
    set steps [expr {[dict exists $::buffer_drivers $inst] ? $::buffer_clearance_steps : $::clearance_steps}]
    foreach step $steps {
      lassign $step ::pin_clearance ::clearance_rows ::clearance_sites
      if {![pins_blocked $inst] || [clear_pins $inst]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "eco: no clear place for the pins of [$inst getName]"
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
      lappend moves [expr {abs($new_x - $x) + abs($new_y - $y)}]
    }
  }
  check_placement
  puts [format "eco: %d new cells moved or mirrored clear of kept wires, by %.2f um at most" \
    [llength $moves] [um [tcl::mathfunc::max 0 {*}$moves]]]
}
clear_new_cells

# timing-driven placement
# The patch's nets on paths within critical_range of the worst one through
# it pull up to critical_weight times harder, so that the long chain of
# its compare lies along a line from the operands to the load.
estimate_parasitics -placement
new_cell_slack "placed by wire"
set slacks {}
dict for {net members} $net_members {
  set source [driver $net]
  if {$source eq "NULL"} continue
  set pin [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]
  dict set slacks $net [tcl::mathfunc::min {*}[lmap edge {rise fall} {get_property $pin slack_max_$edge}]]
}
set worst [tcl::mathfunc::min {*}[dict values $slacks]]
dict for {net slack} $slacks {
  set criticality [expr {max(0.0, 1.0 - ($slack - $worst) / $critical_range)}]
  dict set weights $net [expr {1.0 + ($critical_weight - 1.0) * $criticality}]
}
place_patch $weights
lock_frozen
detailed_placement
unlock_frozen
clear_new_cells

# repair
foreach object [concat $frozen_insts $frozen_nets] {
  $object setDoNotTouch 1
}
estimate_parasitics -placement
new_cell_slack placed
repair_design
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
lock_frozen
detailed_placement
unlock_frozen
clear_new_cells

# every new cell within the region
set added {}
set outside {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_set $inst]} continue
  lappend added $inst
  set box [$inst getBBox]
  if {[$box xMin] < $region_x0 || [$box xMax] > $region_x1 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  error "eco: [llength $outside] new cells lie outside the region: [lrange $outside 0 9]"
}
set distances {}
dict for {buffer source} $buffer_drivers {
  lassign [center $buffer] bx by
  lassign [center $source] sx sy
  lappend distances [um [expr {abs($bx - $sx) + abs($by - $sy)}]]
}
puts [format "eco: input buffers %.1f to %.1f um from their drivers" \
  [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
estimate_parasitics -placement
new_cell_slack "repaired ([step_seconds])"

# added cells
set kinds [list "input buffers" "$input_buffer_prefix*" "patch cells" "$patch_cell_prefix*"]
set counts {}
set masters {}
foreach inst $added {
  set kind "repair buffers"
  foreach {label pattern} $kinds {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set kind $label
      break
    }
  }
  dict incr counts $kind
  dict incr masters [[$inst getMaster] getName]
}
set cells_file [open $eco_dir/6_release_cells.txt w]
puts $cells_file [join [lsort [lmap inst $added {$inst getName}]] "\n"]
close $cells_file
puts "eco: added [llength $added] cells: [join [lmap {label count} $counts {format "%d %s" $count $label}] {, }]"
puts "eco: added by cell: [join [lmap {cell count} [lsort -stride 2 $masters] {list $count $cell}] {, }]"

# hand-over to the router
foreach object [concat $frozen_insts $frozen_nets] {
  $object setDoNotTouch [dict exists $frozen_dont_touch $object]
}
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $eco_dir/6_eco_touched.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] "\n"]
close $touched_file
puts "eco: [dict size $touched_nets] frozen nets touched"

write_db $eco_dir/6_eco_placed.odb
write_def $eco_dir/6_eco_placed.def
puts "eco: placed ([step_seconds])"
