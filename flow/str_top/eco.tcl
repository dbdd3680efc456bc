# str_top ECO on the routed database: delay cells for port hold

source flow/str_top/eco_settings.tcl
source flow/common/libraries.tcl
read_db $layout_dir/5_route.odb
foreach {corner lib} $partition_libs {
  read_liberty -corner $corner $lib
}
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
set block [ord::get_db_block]

# The kit's extraction rules are nominal. Each corner takes the spread of
# its other rule sets as a capacitance scale, as sign-off does, so that hold
# is judged on the fast corner's lighter wires.
proc extract {} {
  global extraction_rules layout_dir corner_capacitance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $layout_dir/6_eco.spef
  set input [open $layout_dir/6_eco.spef]
  set text [read $input]
  close $input
  foreach {corner scale} $corner_capacitance {
    set output [open $layout_dir/6_eco_$corner.spef w]
    puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $output
    read_spef -corner $corner $layout_dir/6_eco_$corner.spef
  }
}

# Both sign-off modes hold scan_en by case analysis, so its paths are left
# at the routing's hold margin.
proc timed_inputs {} {
  return [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
}

# input paths short of the port margin, worst first
proc short_port_paths {margin} {
  set paths {}
  foreach port [timed_inputs] {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend paths [list [get_property $path slack] [get_full_name $port] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return [lsort -real -index 0 $paths]
}

# bank pin paths short of the bank margin, worst first
proc short_bank_paths {margin} {
  set paths {}
  foreach path [find_timing_paths -to [bank_pins] -path_delay min -corner fast \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $paths]
}

proc bank_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical $::bank_pattern] -filter "direction == input"]
}

proc worst_bank_hold {} {
  return [get_property [lindex [find_timing_paths -to [bank_pins] -path_delay min -corner fast] 0] slack]
}

proc worst_port_hold {} {
  set worst 1e9
  foreach port [timed_inputs] {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

extract
set hold_before [worst_port_hold]
set bank_hold_before [worst_bank_hold]
puts [format "eco: worst input port hold slack %.3f ns, worst bank pin hold slack %.3f ns at the fast corner before" \
  $hold_before $bank_hold_before]

# edits
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}

# Port hold
# Flat timing counts the port delays from the mean clock arrival over the
# partitions' registers as well as the top's, and the partitions' clocks
# arrive earlier, so an input that just meets hold at this level can miss it
# there. Every input path below the port margin gets delay cells in front of
# the register pin it reaches, one per round until it clears the margin.
set delay_cells 0
set touched_nets {}
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
  set short [short_port_paths $port_hold_margin]
  if {[llength $short] == 0} break
  foreach entry $short {
    lassign $entry slack port endpoint
    set pin [get_pins $endpoint]
    set net [get_nets -of_objects $pin]
    lappend touched_nets [get_full_name $net]
    set cell [insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] \
      -buffer_name port_hold_delay -net_name port_hold_net]
    set inst [$block findInst [get_full_name $cell]]
    lappend touched_nets [[[$inst findITerm X] getNet] getName]
    incr delay_cells
    puts [format "eco: round %d, %s to %s at %.3f ns, delay cell %s" $round $port $endpoint $slack [get_full_name $cell]]
  }
}
set left [short_port_paths $port_hold_margin]
if {[llength $left] > 0} {
  error "eco: [llength $left] input paths stay below $port_hold_margin ns after $port_hold_rounds rounds"
}

# Bank pin hold
# The banks want 0.38 ns of hold at the fast corner and are clocked up to
# 0.17 ns after the flops that feed them, while their write and read
# address and data paths have 7 ns of setup to spare. A delay cell in front
# of every bank pin below the bank margin then costs no setup.
set bank_cells 0
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
  set short [short_bank_paths $bank_hold_margin]
  if {[llength $short] == 0} break
  foreach entry $short {
    lassign $entry slack start endpoint
    set pin [get_pins $endpoint]
    lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
    set cell [insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] \
      -buffer_name bank_hold_delay -net_name bank_hold_net]
    set inst [$block findInst [get_full_name $cell]]
    lappend touched_nets [[[$inst findITerm X] getNet] getName]
    incr bank_cells
    puts [format "eco: round %d, %s to %s at %.3f ns, delay cell %s" $round $start $endpoint $slack [get_full_name $cell]]
  }
}
set left [short_bank_paths $bank_hold_margin]
if {[llength $left] > 0} {
  error "eco: [llength $left] bank pin paths stay below $bank_hold_margin ns after $port_hold_rounds rounds"
}

# Only the new cells move: the rest is locked while they are legalized.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $layout_dir/6_eco_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/6_eco_antenna.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# report
extract
puts [format "eco: %d delay cells, worst input port hold slack %.3f ns before and %.3f ns after, extracted" \
  $delay_cells $hold_before [worst_port_hold]]
puts [format "eco: %d delay cells, worst bank pin hold slack %.3f ns before and %.3f ns after, extracted" \
  $bank_cells $bank_hold_before [worst_bank_hold]]
puts [format "eco: worst setup slack %.3f ns at the slow corner, worst hold slack %.3f ns at the fast corner, extracted" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
