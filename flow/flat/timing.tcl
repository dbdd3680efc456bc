# Flat timing of the top with its four partitions, from the sign-off runs'
# netlists and parasitics, one mode and one corner per session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_run $::env(FLAT_TOP_RUN)
set partition_run $::env(FLAT_PARTITION_RUN)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# corner libraries
set corner_libraries {
  slow_1p08V_125C {cells slow_1p08V_125C srams slow_1p08V_125C}
  fast_1p32V_m40C {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view [dict get $corner_libraries $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $view srams].lib
}

# both levels' final netlists, linked flat
read_verilog $partition_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design str_top

# parasitics: each partition copy by its instance path, then the top
foreach instance [get_cells -filter "ref_name == str_partition" *] {
  read_spef -path [get_full_name $instance] $partition_run/parasitics/$corner.spef
}
read_spef $top_run/parasitics/$corner.spef

# the sign-off constraints of the mode, with the tree built; a grade names
# its own functional constraints (FLAT_FUNC_SDC)
set ::clock_tree_built 1
set sdc constraints/str_top.$mode.sdc
if {$mode eq "func" && [info exists ::env(FLAT_FUNC_SDC)]} {
  set sdc $::env(FLAT_FUNC_SDC)
}
read_sdc $sdc

# a deliberate change for the check's own test, such as a cut period
if {[info exists ::env(FLAT_EXTRA)]} {
  source $::env(FLAT_EXTRA)
}

# results
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set total [sta::total_negative_slack -max]
set prefix $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt
set summary [format "flat_timing %s %s setup %.3f ns tns %.3f ns hold %.3f ns" \
  $mode $corner $setup $total $hold]

# Clock arrival across the levels
# The top's tree is balanced against the partitions' views. Here each
# partition's mean clock arrival at its registers is compared with the top's
# own registers on clk, within the 0.3 ns that sign-off allows port
# registers around their mean.
set clock_offset_limit 0.3
set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_part\d+)/} $name -> group]} {
    set group top
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "flat_timing: no clock arrival at $name"
  }
  dict lappend arrivals $group $arrival
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set top_arrival [mean [dict get $arrivals top]]
set clock_offset 0.0
set clock_line [format "flat_timing %s %s clock top %.3f ns" $mode $corner $top_arrival]
foreach group [lsort [dict keys $arrivals]] {
  if {$group eq "top"} continue
  set arrival [mean [dict get $arrivals $group]]
  append clock_line [format ", %s %.3f" $group $arrival]
  set clock_offset [expr {max($clock_offset, abs($arrival - $top_arrival))}]
}
if {[dict size $arrivals] != 5} {
  error "flat_timing: registers of [expr {[dict size $arrivals] - 1}] partitions found, not 4"
}
puts [format "%s, largest offset %.3f ns" $clock_line $clock_offset]

# Paths across the partition edge, for the port budgets: into the partitions'
# inputs, and out of their outputs.
set partitions [get_cells -filter "ref_name == str_partition" *]
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
foreach {side pins} [list inputs $partition_inputs outputs $partition_outputs] {
  set worst {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay] 0]
    if {$path eq ""} {
      error "flat_timing: no $delay path through the partitions' $side"
    }
    lappend worst [get_property $path slack]
  }
  puts [format "flat_timing %s %s partition %s setup %.3f ns hold %.3f ns" $mode $corner $side {*}$worst]
}
puts $summary
set output [open $prefix.summary w]
puts $output $summary
close $output
set misses {}
if {$setup < 0.0} {
  lappend misses setup
}
if {$hold < 0.0} {
  lappend misses hold
}
if {$clock_offset > $clock_offset_limit} {
  lappend misses "clock offset over $clock_offset_limit ns"
}
if {[llength $misses] > 0} {
  puts "flat_timing: FAIL in $mode at $corner: [join $misses {, }]"
  exit 1
}
puts "flat_timing: PASS in $mode at $corner"
