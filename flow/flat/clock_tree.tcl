# Clock insertion delay and skew of each group of sinks, flat across both
# levels, one corner per session

set corner $::env(FLAT_CORNER)
set top_run $::env(FLAT_TOP_RUN)
set partition_run $::env(FLAT_PARTITION_RUN)
set report_dir $::env(CLOCK_TREE_DIR)
file mkdir $report_dir

# inputs
set netlists [list $partition_run/layout/final.v $top_run/layout/final.v]
set top_spef $top_run/parasitics/$corner.spef
set partition_spef $partition_run/parasitics/$corner.spef
foreach file [concat $netlists $top_spef $partition_spef] {
  if {![file readable $file]} {
    error "clock_tree: $corner can't be read, $file is missing"
  }
}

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

# both levels linked flat
foreach netlist $netlists {
  read_verilog $netlist
}
link_design str_top

# parasitics
set partitions [get_cells -filter "ref_name == str_partition" *]
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $partition_spef
}
read_spef $top_spef

# constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/str_top.func.sdc
set_propagated_clock [all_clocks]

# A SPEF that misses a clock net would leave its wires out of the
# insertion delay without an error, so every clock driver must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [sta::is_clock $pin]} {
    error "clock_tree: $corner can't be read, the clock net at $name has no parasitics"
  }
}

# a deliberate change for the check's own test
if {[info exists ::env(CLOCK_TREE_EXTRA)]} {
  source $::env(CLOCK_TREE_EXTRA)
}

# Sink groups
# A sink's arrival is taken midway between its early and late rising
# arrival, as sign-off takes it, so the 5% derates cancel. Clock gates pass
# the clock on and are no sinks.
set expected_partitions 4
set expected_banks 8
if {[llength $partitions] != $expected_partitions} {
  error "clock_tree: [llength $partitions] partitions found, not $expected_partitions"
}
set groups {}
foreach clock {clk clk_reg} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling] > 0} {
    error "clock_tree: [llength $falling] sinks of $clock on the falling edge"
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_outputs [lmap output [get_pins -of_objects $cell -filter "direction == output"] {
      sta::is_clock $output
    }]
    if {1 in $clock_outputs} continue
    set name [get_full_name $pin]
    if {[regexp {^(u_part\d+)/u_response_table\.u_memory/} $name -> partition]} {
      set group "$partition response_table"
    } elseif {[regexp {^(u_part\d+)/u_skirt_buffer\.u_memory/} $name -> partition]} {
      set group "$partition skirt_buffer"
    } elseif {[regexp {^(u_part\d+)/} $name -> partition]} {
      set group "$partition registers"
    } elseif {[regexp {^u_(bank\d+)\.u_memory/} $name -> bank]} {
      set group "$bank clock_pins"
    } elseif {[get_property $cell is_macro]} {
      error "clock_tree: macro sink $name fits no group"
    } else {
      set group "top registers"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "clock_tree: no $clock arrival at $name"
    }
    dict lappend groups [list $clock {*}$group] [expr {($early + $late) / 2.0}]
  }
}

# every group must have sinks
set expected [list {clk top registers} {clk_reg top registers}]
for {set bank 0} {$bank < $expected_banks} {incr bank} {
  lappend expected [list clk bank$bank clock_pins]
}
foreach instance $partitions {
  set partition [get_full_name $instance]
  foreach part {registers response_table skirt_buffer} {
    lappend expected [list clk $partition $part]
  }
}
foreach group $expected {
  if {![dict exists $groups $group]} {
    error "clock_tree: no sinks in group [join $group { }] at $corner"
  }
}
foreach group [dict keys $groups] {
  if {$group ni $expected} {
    error "clock_tree: unexpected group [join $group { }] at $corner"
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# table
# Offsets are against the mean of the top's registers on the same clock,
# and for a partition's SRAMs also against that partition's registers.
set table [open $report_dir/$corner.csv w]
puts $table "corner,clock,group,sinks,min_ns,mean_ns,max_ns,skew_ns,offset_to_top_ns,offset_to_partition_ns"
foreach group $expected {
  lassign $group clock level part
  set arrivals [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set average [mean $arrivals]
  set offset [expr {$average - [mean [dict get $groups [list $clock top registers]]]}]
  set partition_offset ""
  if {[string match u_part* $level] && $part ne "registers"} {
    set partition_offset [format %.3f [expr {$average - [mean [dict get $groups [list clk $level registers]]]}]]
  }
  puts $table [format "%s,%s,%s %s,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $corner $clock $level $part \
    [llength $arrivals] $low $average $high [expr {$high - $low}] $offset $partition_offset]
  set line [format "clock_tree %s %s %s %s: %d sinks, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns, %+.3f ns from the top's registers" \
    $corner $clock $level $part [llength $arrivals] $low $average $high [expr {$high - $low}] $offset]
  if {$partition_offset ne ""} {
    append line [format ", %+.3f ns from its partition's" $partition_offset]
  }
  puts $line
}
close $table
puts "clock_tree: $corner written to $report_dir/$corner.csv"
