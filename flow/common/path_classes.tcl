# Worst path of each class of one level, from a sign-off run's layout and
# parasitics, with the clock arrivals at its launching and capturing pins:
# setup at the slow corner, hold at the fast one. Writes a table (CSV) for
# the run records.

set def $::env(CLASSES_DEF)
set sdc $::env(CLASSES_SDC)
set level $::env(CLASSES_LEVEL)
set output $::env(CLASSES_OUTPUT)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

define_corners slow fast
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach cell $memories {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${cell}_$srams.lib
  }
  if {[info exists ::env(CLASSES_BLOCK_LIB_$corner)]} {
    read_liberty -corner $corner $::env(CLASSES_BLOCK_LIB_$corner)
  }
}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $memories {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
if {[info exists ::env(CLASSES_BLOCK_LEF)]} {
  read_lef $::env(CLASSES_BLOCK_LEF)
}
read_def $def
read_spef -corner slow $::env(CLASSES_SPEF_slow)
read_spef -corner fast $::env(CLASSES_SPEF_fast)
set ::clock_tree_built 1
read_sdc $sdc

proc cells_of {pattern} {
  return [get_cells -quiet -filter "name =~ $pattern" *]
}
proc memories_of {master} {
  return [get_cells -quiet -filter "ref_name == $master" *]
}
proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "direction == input"]
}

# classes: name, then the options that select its paths
if {$level eq "partition"} {
  set skirt_buffer [memories_of RM_IHPSG13_2P_512x32_c2_bm_bist]
  set response_table [memories_of RM_IHPSG13_1P_256x64_c2_bm_bist]
  set classes [list \
    "two-port read (skirt buffer)" [list -from $skirt_buffer] \
    "response table read" [list -from $response_table] \
    "skirt buffer inputs" [list -to $skirt_buffer] \
    "response table inputs" [list -to $response_table] \
    "Gardner detector" [list -to [data_pins [cells_of u_gardner.*]]] \
    "Farrow interpolator" [list -to [data_pins [cells_of u_farrow.*]]] \
    "loop filter" [list -to [data_pins [cells_of u_loop_filter.*]]] \
    "register relay" [list -to [data_pins [cells_of u_partition_regs.rr_*]]] \
    "squelch" [list -to [data_pins [cells_of u_squelch.*]]] \
    "partition inputs" [list -from [all_inputs]] \
    "partition outputs" [list -to [all_outputs]] \
  ]
} else {
  set banks [memories_of RM_IHPSG13_2P_512x32_c2_bm_bist]
  set partitions [get_cells -filter "ref_name == str_partition" *]
  set classes [list \
    "two-port read (banks)" [list -from $banks] \
    "bank inputs" [list -to $banks] \
    "into the partitions" [list -to [get_pins -of_objects $partitions -filter "direction == input"]] \
    "out of the partitions" [list -from [get_pins -of_objects $partitions -filter "direction == output"]] \
    "sample input" [list -from [get_ports {smp_*}]] \
    "symbol output" [list -to [get_ports {sym_*}]] \
    "register port" [list -from [get_ports {reg_*}]] \
    "timing estimator" [list -to [data_pins [cells_of u_timing_estimator.*]]] \
  ]
}

# clock arrival at a register's clock pin: late for a launch, early for a
# capture, as the setup check takes them, and the other way for hold
proc clock_arrival {pin which} {
  if {$pin eq ""} {
    return ""
  }
  with_output_to_variable text [list report_arrival -scene $::arrival_corner -digits 3 $pin]
  if {![regexp {\(clk(_reg)? \^\) r ([-0-9.]+):([-0-9.]+)} $text -> _ early late]} {
    return ""
  }
  return [expr {$which eq "early" ? $early : $late}]
}
proc clock_pin {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  # a memory's port letter names its clock pin (B_DOUT and B_CLK)
  if {[string match RM_* [get_property $cell ref_name]]} {
    regexp {([A-Z])_[A-Z_]+(\[[0-9]+\])?$} $pin_name -> port
    return [get_pins -quiet [get_full_name $cell]/${port}_CLK]
  }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
}

set table [open $output w]
puts $table "level,class,check,corner,slack_ns,startpoint,endpoint,launch_clock_ns,capture_clock_ns"
set failures 0
foreach {name options} $classes {
  foreach {check delay corner launch capture} {setup max slow late early hold min fast early late} {
    set ::arrival_corner $corner
    set path [lindex [find_timing_paths {*}$options -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      puts "path_classes: no $check path in class '$name'"
      incr failures
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch_pin [clock_pin $start]
    set capture_pin [clock_pin $end]
    set launch_arrival [clock_arrival $launch_pin $launch]
    set capture_arrival [clock_arrival $capture_pin $capture]
    set slack [get_property $path slack]
    puts $table [format "%s,\"%s\",%s,%s,%.3f,%s,%s,%s,%s" $level $name $check $corner $slack $start $end \
      $launch_arrival $capture_arrival]
    puts [format "path_classes: %-30s %s %7.3f ns  %s -> %s  (clocks %s / %s)" $name $check $slack $start $end \
      $launch_arrival $capture_arrival]
  }
}
close $table
if {$failures > 0} {
  puts "path_classes: FAIL, $failures classes without a path"
  exit 1
}
puts "path_classes: written to $output"
