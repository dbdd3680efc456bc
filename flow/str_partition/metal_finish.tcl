# str_partition metal-only ECO finish: the final database and its report,
# with the fill of the start layout as it was

source flow/str_partition/metal_settings.tcl
source flow/common/libraries.tcl
read_def $eco_dir/6_eco_routed.def
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
set block [ord::get_db_block]

# supplies
# The DEF does not carry the grid's connection rules; every supply pin must
# be on its net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "eco: $open_supplies supply pins on no net"
}
check_placement
puts "eco: [llength [$block getInsts]] cells, every supply pin connected"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# report
# Extracted with the kit's nominal rules, and at each corner with the
# capacitance scaled as the timing views and sign-off scale it (slow 1.12,
# fast 0.88): at nominal capacitance the start layout read 0.41 ns more
# setup slack than sign-off found.
set extraction_spef $eco_dir/6_eco.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $extraction_spef
set input [open $extraction_spef]
set text [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  set output [open $eco_dir/6_eco_$corner.spef w]
  puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $output
  read_spef -corner $corner $eco_dir/6_eco_$corner.spef
}
unset text
puts [format "eco: worst setup slack %.3f ns slow, %.3f ns fast; worst hold slack %.3f ns slow, %.3f ns fast; corner capacitance" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
  [sta::max_fanout_violation_count] fanout violations"

# the paths through the patch, by its output and each spare it took
set spare_outputs {}
foreach inst [$block getInsts] {
  if {![string match "$spare_prefix*" [$inst getName]] || [[$inst getMaster] getName] ni $spare_cells} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spare_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set through [get_pins $spare_outputs]
set paths_report $eco_dir/6_metal_paths.rpt
file delete $paths_report
foreach corner {slow fast} {
  foreach {delay label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -through $through]
    dict set patch_slack $corner $label [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    report_checks -path_delay $delay -corner $corner -through $through -fields {fanout cap slew} \
      -digits 3 >> $paths_report
  }
  puts "eco: paths through the [llength $spare_outputs] spares at the $corner corner: setup slack\
    [dict get $patch_slack $corner setup] ns, hold slack [dict get $patch_slack $corner hold] ns"
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $eco_dir/6_eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $eco_dir/6_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/6_eco_timing.rpt

# spares taken and the routed length of every net on them
set nets_report [open $eco_dir/6_metal_nets.rpt w]
puts $nets_report [format "%-26s %-16s %10s %10s" spare cell x_um y_um]
set spare_nets {}
foreach name [lsort -dictionary [lmap pin $spare_outputs {lindex [split $pin /] 0}]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $nets_report [format "%-26s %-16s %10.2f %10.2f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set spare_nets [[$iterm getNet] getName] 1
    }
  }
}
puts $nets_report ""
puts $nets_report [format "%-28s %-6s %5s %10s" net kind pins length_um]
set lengths {new 0.0 frozen 0.0}
set counts {new 0 frozen 0}
foreach name [lsort -dictionary [dict keys $spare_nets]] {
  set net [$block findNet $name]
  set kind [expr {[string match "${patch_net_prefix}*" $name] || $name eq "${patch_output_prefix}squelch_hold" ? "new" : "frozen"}]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / 1000.0}]
  dict set lengths $kind [expr {[dict get $lengths $kind] + $length}]
  dict incr counts $kind
  puts $nets_report [format "%-28s %-6s %5d %10.1f" $name $kind [llength [$net getITerms]] $length]
}
close $nets_report
puts [format "eco: %d new nets of %.0f um and %d frozen nets of %.0f um on the spares (see %s)" \
  [dict get $counts new] [dict get $lengths new] [dict get $counts frozen] [dict get $lengths frozen] \
  $eco_dir/6_metal_nets.rpt]
