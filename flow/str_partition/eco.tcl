# str_partition ECO: the squelch added to the frozen routed partition

source flow/str_partition/eco_settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/final.odb
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
source flow/str_partition/scan.tcl
source flow/str_partition/eco_edit.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step_start [clock milliseconds]

# frozen inventory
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
set frozen_dont_touch {}
foreach object [concat $frozen_insts $frozen_nets] {
  if {[$object isDoNotTouch]} {
    dict set frozen_dont_touch $object 1
  }
}
set chain_lengths_before {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_lengths_before [scan_chain_length $chain]
}
puts "eco: frozen layout read, [llength $frozen_insts] cells, [llength $frozen_nets] nets, $fill_count fill cells removed, chains of $chain_lengths_before flops ([step_seconds])"

set touched_nets {}

# ECO region
# The partial blockage of the floorplan east of the response table, and
# the rows in it. Every site that a cell covers is taken.
set region {}
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $eco_max_density) < 0.01} {
    set box [$blockage getBBox]
    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$region eq ""} {
  error "eco: no placement blockage at $eco_max_density%"
}

# The legalizer and the fill take the partial blockage for a full one, so
# it goes now that the region is taken.
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $eco_max_density) < 0.01} {
    odb::dbBlockage_destroy $blockage
  }
}
lassign $region region_x0 region_y0 region_x1 region_y1
set region_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $region_y0 || [$box yMax] > $region_y1} continue
  if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1} continue
  set site [[$row getSite] getWidth]
  set x0 [expr {max([$box xMin], $site * int(ceil(double($region_x0 - [$box xMin]) / $site)) + [$box xMin])}]
  set count [expr {(min([$box xMax], $region_x1) - $x0) / $site}]
  lappend region_rows [list [$box yMin] $x0 $site $count [$row getOrient] [$box getDY]]
}
set region_rows [lsort -integer -index 0 $region_rows]
set region_names {}
set occupancy {}
foreach row $region_rows {
  lappend occupancy [string repeat 0 [lindex $row 3]]
}
foreach inst $frozen_insts {
  set box [$inst getBBox]
  if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $region_y0 || [$box yMin] >= $region_y1} continue
  set index 0
  foreach row $region_rows {
    lassign $row y x0 site count
    if {[$box yMin] < $y + [lindex $row 5] && [$box yMax] > $y} {
      set first [expr {max(0, ([$box xMin] - $x0) / $site)}]
      set last [expr {min($count - 1, ([$box xMax] - $x0 - 1) / $site)}]
      if {$last >= $first} {
        lset occupancy $index [string replace [lindex $occupancy $index] $first $last [string repeat 1 [expr {$last - $first + 1}]]]
      }
    }
    incr index
  }
}
puts [format "eco: region %.2f %.2f to %.2f %.2f um, %d rows" [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1] [llength $region_rows]]

# squelch netlist
set netlist [read_cell_netlist $squelch_netlist]
set ports [dict get $netlist ports]
set cells [dict get $netlist cells]
set constant_outputs {}
dict for {target value} [dict get $netlist assigns] {
  if {[dict get $ports $target] eq "output" && [regexp {^1'b([01])$} $value -> level]} {
    dict set constant_outputs $target $level
  } else {
    error "eco: assignment of $value to $target in $squelch_netlist"
  }
}

# inputs used, and the frozen flop outputs that drive them
set used_inputs {}
dict for {name cell} $cells {
  foreach {pin net} [lindex $cell 1] {
    if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
      dict set used_inputs $net 1
    }
  }
}
set missing {}
set sources {}
foreach bit [lsort -dictionary [dict keys $used_inputs]] {
  if {$bit in {clk rst_n}} continue
  if {[dict exists $squelch_inputs $bit]} {
    set source [dict get $squelch_inputs $bit]
  } elseif {[regexp {^(\w+)\[(\d+)\]$} $bit -> port index] && [dict exists $squelch_inputs $port]} {
    set source "[dict get $squelch_inputs $port]\[$index\]"
  } else {
    lappend missing "$bit (no source given)"
    continue
  }
  set net [find_net $source]
  if {$net eq "NULL" || [driver $net] eq "NULL"} {
    lappend missing "$bit ($source not in the frozen netlist)"
    continue
  }
  set flop [[driver $net] getInst]
  if {[$flop findITerm SCD] eq "NULL"} {
    puts "eco: $bit comes from $source, driven by [$flop getName], which is no flop"
  }
  dict set sources $bit $net
}
if {[llength $missing]} {
  error "eco: [llength $missing] squelch inputs have no frozen source: [join $missing {, }]"
}
set unused_inputs [llength [lmap {bit direction} $ports {
  if {$direction ne "input" || [dict exists $used_inputs $bit]} continue
  set bit
}]]

# Each input is taken off its frozen flop by a buffer beside it, so that
# the frozen net only gains one nearby pin and the way to the region is a
# new net.
set taps 0
dict for {bit source} $sources {
  lassign [center [[driver $source] getInst]] x y
  set tap [new_inst $tap_buffer_cell "squelch_tap$taps" $x $y]
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect [new_net "$squelch_prefix$bit"]
  touch $source
  incr taps
}

# module cells
# Flops become their scan twins. The clock and reset pins are joined to
# their trees below.
set module_insts {}
set register_insts {}
set clock_pins {}
set reset_pins {}
dict for {name cell} $cells {
  lassign $cell master pins
  if {[dict exists $scan_cells $master]} {
    set master [dict get $scan_cells $master]
  }
  set inst [new_inst $master "$squelch_prefix$name" 0 0]
  $inst setPlacementStatus NONE
  lappend module_insts $inst
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend register_insts $inst
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[regexp {^\d+'[bh]} $net]} {
      error "eco: constant $net on $name/$pin; the netlist must use tie cells"
    } elseif {$net eq "clk"} {
      lappend clock_pins $iterm
    } elseif {$net eq "rst_n"} {
      lappend reset_pins $iterm
    } else {
      $iterm connect [new_net "$squelch_prefix$net"]
    }
  }
}

# hook-up
# Outputs held at 0 need no gate. send_drop clears each J+11 send register
# (D and not send_drop), and each other read data bit is ORed into the
# relay's read data register.
dict for {bit direction} $ports {
  if {$direction ne "output" || [dict exists $constant_outputs $bit]} continue
  set net [find_net "$squelch_prefix$bit"]
  if {$net eq "NULL"} {
    error "eco: output $bit is not driven"
  }
  set level [constant_level $net]
  if {$level ne ""} {
    dict set constant_outputs $bit $level
  }
}
set hookup_insts {}
set side 0
foreach register $send_registers {
  lappend hookup_insts [gate_in_front $register $send_gate_cell "squelch_send_gate$side" "squelch_send_next$side" A B_N \
    [find_net "${squelch_prefix}send_drop"]]
  incr side
}
set read_bits {}
set constant_bits {}
foreach bit [lsort -dictionary [dict keys $ports]] {
  if {![regexp {^read_data\[(\d+)\]$} $bit -> index]} continue
  if {[dict exists $constant_outputs $bit]} {
    if {[dict get $constant_outputs $bit] != 0} {
      error "eco: read_data\[$index\] is held at 1"
    }
    lappend constant_bits $index
    continue
  }
  lappend hookup_insts [gate_in_front [format $read_register_format $index] $read_gate_cell \
    "squelch_read_gate$index" "squelch_read_next$index" B A [find_net "$squelch_prefix$bit"]]
  lappend read_bits $index
}
puts "eco: OR gates on read data bits [join $read_bits { }]; bits [join $constant_bits { }] are constant 0"

# Cells of the constant outputs and others that drive nothing are left out.
set swept 0
set sweep 1
while {$sweep} {
  set sweep 0
  set kept {}
  foreach inst $module_insts {
    set used [expr {[$inst findITerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]] > 0} {
        set used 1
      }
    }
    if {$used} {
      lappend kept $inst
      continue
    }
    set nets [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr swept
    set sweep 1
  }
  set module_insts $kept
}
foreach net [$block getNets] {
  if {[string match "[db_name $squelch_prefix]*" [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set idle_taps 0
for {set index 0} {$index < $taps} {incr index} {
  set tap [$block findInst "squelch_tap$index"]
  set net [[$tap findITerm X] getNet]
  if {[llength [loads $net]] == 0} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    incr idle_taps
  }
}
set taps [expr {$taps - $idle_taps}]
puts "eco: [llength $module_insts] module cells, [llength $register_insts] of them registers, $swept left out as they drive nothing; $taps input taps, $unused_inputs input bits unused, [llength $hookup_insts] gates in front of frozen registers ([step_seconds])"

# placement of the module
# A few rounds of pulling each cell to the mean of its nets' centers, with
# the taps and gates outside as fixed points, give each cell a target in
# the region. Each cell then takes the nearest free sites: the registers
# first, then the clock buffers among them, then the logic, widest first.
set in_module {}
foreach inst $module_insts {
  dict set in_module $inst 1
  dict set position $inst [list [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}]]
}
set placed_nets {}
foreach inst $module_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    dict set placed_nets $net 1
  }
}
set net_members {}
set net_anchors {}
foreach net [dict keys $placed_nets] {
  set members {}
  set anchors {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $in_module $inst]} {
      lappend members $inst
    } else {
      lappend anchors [center $inst]
    }
  }
  if {[llength $members] + [llength $anchors] < 2} continue
  dict set net_members $net $members
  dict set net_anchors $net $anchors
  foreach inst $members {
    dict lappend inst_nets $inst $net
  }
}
for {set round 0} {$round < 40} {incr round} {
  set centers {}
  dict for {net members} $net_members {
    set x 0.0
    set y 0.0
    set points [concat [lmap inst $members {dict get $position $inst}] [dict get $net_anchors $net]]
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set centers $net [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] [expr {1.0 / ([llength $points] - 1)}]]
  }
  foreach inst $module_insts {
    if {![dict exists $inst_nets $inst]} continue
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach net [dict get $inst_nets $inst] {
      lassign [dict get $centers $net] cx cy w
      set x [expr {$x + $w * $cx}]
      set y [expr {$y + $w * $cy}]
      set weight [expr {$weight + $w}]
    }
    dict set position $inst [list [expr {max($region_x0, min($region_x1, $x / $weight))}] \
      [expr {max($region_y0, min($region_y1, $y / $weight))}]]
  }
}
foreach inst $register_insts {
  region_place $inst {*}[dict get $position $inst]
}

# clock
# The registers are cut into groups of at most the fanout limit by place,
# each group on a leaf buffer at its center, and the buffers of each level
# likewise until one group is left. Its root buffer takes the clock beside
# the driver of the nearest ungated net of the frozen tree that has room
# and lies as many buffer levels above registers as the new tree has, so
# that the new registers are as deep in the tree as the frozen ones.
set clock_net [[$block findBTerm clk] getNet]
set clock_tree [tree_nets $clock_net]
set clock_heights {}
if {[lsort [lmap iterm $clock_pins {$iterm getInst}]] ne [lsort $register_insts]} {
  error "eco: the module's clock reaches cells other than its registers"
}
set flop_items [lmap inst $register_insts {list $inst {*}[center $inst]}]
set items $flop_items
set level 1
set clock_buffers 0
while 1 {
  set groups [location_groups $items $fanout_limit]
  if {[llength $groups] == 1} break
  set next {}
  set index 0
  foreach group $groups {
    set cell [expr {$level == 1 ? $clock_leaf_cell : $clock_branch_cell}]
    set buffer [new_inst $cell "squelch_clock_l${level}_$index" 0 0]
    region_place $buffer {*}[group_center $group]
    set net [new_net "squelch_clknet_l${level}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $group {
      set inst [lindex $item 0]
      [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] connect $net
    }
    lappend next [list $buffer {*}[center $buffer]]
    incr index
    incr clock_buffers
  }
  set items $next
  incr level
}

lassign [group_center $items] x y
set hang NULL
dict for {net inverted} $clock_tree {
  set source [driver $net]
  if {$inverted || $source eq "NULL" || [clock_height $net] != $level || [llength [loads $net]] >= $fanout_limit} continue
  lassign [center [$source getInst]] sx sy
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]
  if {$hang eq "NULL" || $distance < $hang_distance} {
    set hang $net
    set hang_distance $distance
  }
}
if {$hang eq "NULL"} {
  error "eco: no ungated clock net $level levels above registers has room"
}
lassign [center [[driver $hang] getInst]] sx sy
set root [new_inst $clock_root_cell squelch_clock_root $sx $sy]
[$root findITerm A] connect $hang
set net [new_net squelch_clknet_root]
$net setSigType CLOCK
[$root findITerm X] connect $net
foreach item $items {
  set inst [lindex $item 0]
  [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] connect $net
}
touch $hang
incr clock_buffers
puts [format "eco: clock of %d registers on %d buffers in %d levels, hung on %s at %.0f %.0f um" \
  [llength $register_insts] $clock_buffers $level [$hang getName] [um $sx] [um $sy]]

set logic {}
foreach inst $module_insts {
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend logic [list $inst [[$inst getMaster] getWidth]]
  }
}
foreach item [lsort -integer -decreasing -index 1 $logic] {
  set inst [lindex $item 0]
  region_place $inst {*}[dict get $position $inst]
}
puts "eco: module placed in the region ([step_seconds])"

# reset and scan enable
# One buffer beside the chosen net of the port's tree drives a new net to
# every pin; repair_design below builds its tree.
estimate_parasitics -placement
lassign [group_center $flop_items] flops_x flops_y
foreach {port name pins} [list $reset_port reset $reset_pins $enable_port enable \
    [lmap inst $register_insts {$inst findITerm SCE}]] {
  set hang [hang_net $port $flops_x $flops_y]
  lassign [center [[driver $hang] getInst]] x y
  set buffer [new_inst $tree_buffer_cell "squelch_${name}_buffer" $x $y]
  [$buffer findITerm A] connect $hang
  set net [new_net "$squelch_prefix$port"]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  touch $hang
  puts "eco: $port to [llength $pins] pins through [$buffer getName], hung on [$hang getName]"
}

# scan
# The new registers are shared out over the ends of all chains, west to
# east as the chains lie, so that the chains stay within one flop of each
# other.
set by_x [lsort -integer -index 1 [lmap inst $register_insts {list $inst [lindex [center $inst] 0]}]]
set count [llength $by_x]
set first 0
set tail_nets {}
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$count / $scan_chains + ($chain >= $scan_chains - $count % $scan_chains ? 1 : 0)}]
  set group [lmap item [lrange $by_x $first [expr {$first + $size - 1}]] {lindex $item 0}]
  incr first $size
  lappend tail_nets [extend_chain $chain $group]
  lappend chain_lengths [expr {[lindex $chain_lengths_before $chain] + $size}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [scan_chain_length $chain]
  if {$length != [lindex $chain_lengths $chain]} {
    error "eco: chain $chain holds $length flops, [lindex $chain_lengths $chain] expected"
  }
  puts "scan: chain $chain holds $length flops, from scan_in\[$chain\] to scan_out\[$chain\]"
}
puts "eco: $count new registers at the ends of $scan_chains chains ([step_seconds])"
global_connect

# legalization
# Only the new cells move: the frozen ones are locked while the new ones
# are legalized and repaired, and get their own status back after, since
# repair also moves neighbours that are only marked dont_touch. The cells
# placed in the region, and new ones that repair puts there, form a group
# that the legalizer keeps inside it.
set frozen_set {}
foreach inst $frozen_insts {
  dict set frozen_set $inst 1
}
set eco_fence [odb::dbRegion_create $block squelch_region]
$eco_fence setRegionType EXCLUSIVE
odb::dbBox_create $eco_fence $region_x0 $region_y0 $region_x1 $region_y1
set eco_group [odb::dbGroup_create $eco_fence squelch_group]
foreach name $region_names {
  $eco_group addInst [$block findInst $name]
}
lock_frozen
legalize

# repair
# Frozen cells and nets are left as they are, so only new nets are
# buffered and only new cells resized.
foreach object [concat $frozen_insts $frozen_nets] {
  $object setDoNotTouch 1
}
estimate_parasitics -placement
puts [format "eco: worst setup slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner, placed" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_design
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
legalize
unlock_frozen

# pin clearance
# The router keeps the wires of every frozen net that the ECO does not
# touch, so a new cell whose pin lies under one of their Metal2 wires or
# low vias cannot be reached. Each such cell takes the nearest free sites,
# or its mirror image, where all its pins are clear.
set held_shapes [held_pin_shapes]
set cell_tiles {}
foreach inst [$block getInsts] {
  index_cell $inst
}
set core_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend core_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set cleared {}
set stuck {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_set $inst] || ![pins_blocked $inst]} continue
  lassign [$inst getLocation] x y
  if {[clear_pins $inst]} {
    lassign [$inst getLocation] new_x new_y
    lappend cleared [expr {abs($new_x - $x) + abs($new_y - $y)}]
  } else {
    lappend stuck [$inst getName]
  }
}
if {[llength $stuck]} {
  error "eco: no clear place for the pins of [join $stuck {, }]"
}
check_placement
puts [format "eco: %d new cells moved or mirrored clear of frozen wires, by %.2f um at most" \
  [llength $cleared] [um [tcl::mathfunc::max 0 {*}$cleared]]]
estimate_parasitics -placement
puts [format "eco: worst setup slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner, repaired ([step_seconds])" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# clock latency of the new registers against the frozen ones they talk to
set partners {}
foreach net [concat [dict values $sources] $tail_nets] {
  dict set partners [[driver $net] getInst] 1
}
foreach inst $hookup_insts {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach iterm [loads [$output getNet]] {
      dict set partners [$iterm getInst] 1
    }
  }
}
foreach {label insts} [list new $register_insts frozen [dict keys $partners]] {
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/CLK] $property}]
    dict set latency $label $corner [format "%.3f (%.3f to %.3f)" \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
puts "eco: clock latency of the new registers [dict get $latency new slow] ns, of their [dict size $partners] frozen partners [dict get $latency frozen slow] ns, slow corner late"
puts "eco: clock latency of the new registers [dict get $latency new fast] ns, of their frozen partners [dict get $latency frozen fast] ns, fast corner early"

# hand-over to the router
# Touched nets lose their frozen wires, and every other frozen wire stays.
# The router works on the DEF in a session of its own (eco_route.tcl).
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

# Every cell of the group lies in the region; the group and its fence go
# before routing.
set outside 0
set grouped [llength [$eco_group getInsts]]
foreach inst [$eco_group getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $region_x0 || [$box xMax] > $region_x1 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} {
    incr outside
  }
}
if {$outside > 0} {
  error "eco: $outside cells of the group lie outside the region"
}
odb::dbGroup_destroy $eco_group
odb::dbRegion_destroy $eco_fence

# added cells
set kinds {
  "module registers" {u_squelch.* 1}
  "module logic" {u_squelch.* 0}
  "input and scan taps" {squelch_*tap* 0}
  "gates in front of frozen registers" {squelch_*_gate* 0}
  "clock buffers" {squelch_clock_* 0}
  "reset and scan enable buffers" {squelch_*_buffer 0}
}
set added {}
set added_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_set $inst]} continue
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set register [expr {[$inst findITerm SCD] ne "NULL"}]
  set kind "repair buffers and cells"
  dict for {label rule} $kinds {
    lassign $rule pattern flop
    if {[string match $pattern $name] && (!$flop || $register)} {
      set kind $label
      break
    }
  }
  dict incr added $kind
  dict incr added_cells [$master getName]
}
set total [tcl::mathop::+ {*}[dict values $added]]
puts "eco: added $total cells: [join [lmap label [concat [dict keys $kinds] {{repair buffers and cells}}] {
  if {![dict exists $added $label]} continue
  format "%d %s" [dict get $added $label] $label
}] {, }]"
puts "eco: added by cell: [join [lmap {cell count} [lsort -stride 2 $added_cells] {list $count $cell}] {, }]"
puts "eco: $grouped cells in the region, [dict size $touched_nets] frozen nets touched"

write_db $eco_dir/6_eco_placed.odb
write_def $eco_dir/6_eco_placed.def
puts "eco: placed ([step_seconds])"
