# The project's constraints of one level and mode as the timer holds them on
# the routed design at one corner (HANDOFF_CORNER), with the clock arrival at
# every register that they name

source flow/handoff/settings.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
set corner $::env(HANDOFF_CORNER)
set view [dict get $corners $corner]

# views of the corner and the routed design
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
foreach cell $sram_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $view srams].lib
}
if {$level eq "str_top"} {
  read_lef $partition_layout/str_partition.lef
  read_liberty $partition_layout/str_partition_$corner.lib
  read_def $top_layout/final.def
} else {
  read_db $partition_layout/final.odb
}
read_spef $spef

# constraints with the clock tree built, as sign-off reads them
set constraints $::env(HANDOFF_CONSTRAINTS)
set ::clock_tree_built 1
read_sdc $constraints
# The arrival query in the constraints leaves each net's reduced model in
# place, which the later set_load does not reach. Reading the parasitics
# again rebuilds them.
read_spef $spef
set held $work_dir/$level.$mode.$corner.held.sdc
write_sdc -no_timestamp -digits 6 $held

# clock arrivals: the mean over each clock's registers, and each reference
# register's early and late arrival
set arrivals [open $work_dir/$level.$mode.$corner.arrivals.tsv w]
puts $arrivals "corner\t$corner\t[dict get $view cells]\t[file tail $spef]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $arrivals [format "mean\t%s\t%.6f" $name [mean_clock_arrival $name]]
}
set input [open $held]
set text [read $input]
close $input
set references [lsort -unique [regexp -all -inline {(?:-reference_pin \[get_pins \{)[^\}]*} $text]]
foreach reference $references {
  set name [string range $reference [string length "-reference_pin \[get_pins \{"] end]
  set pin [get_pins $name]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    error "handoff: reference pin $name is reached by [llength $clocks] clocks, not one"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff: no clock arrival at reference pin $name"
  }
  puts $arrivals [format "reference\t%s\t%s\t%.6f\t%.6f" $name [lindex $clocks 0] $early $late]
}

# port directions, for grouping
foreach port [get_ports *] {
  puts $arrivals "port\t[get_full_name $port]\t[get_property $port direction]"
}
close $arrivals
puts [format "handoff: %s %s held at the %s corner from %s, %d reference pins, worst setup %.3f ns, hold %.3f ns" \
  $level $mode $corner $constraints [llength $references] [sta::worst_slack -max] [sta::worst_slack -min]]
