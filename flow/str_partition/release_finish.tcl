# str_partition release ECO finish: fill, the final database and its report

source flow/str_partition/release_settings.tcl
source flow/common/libraries.tcl
read_def $eco_dir/6_eco_routed.def
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl
set block [ord::get_db_block]

# fill
# The DEF does not carry the grid's connection rules, which the fill needs
# to join VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $filler_cells
global_connect
check_placement
set fill_count 0
set open_supplies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "eco: $open_supplies supply pins on no net"
}
puts "eco: $fill_count fill cells placed, every supply pin connected"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# extraction
# Nominal rules, and each corner with the capacitance scaled as the timing
# views and sign-off scale it.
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

# paths through the new cells
set new_outputs {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match "$patch_cell_prefix*" $name] && ![string match "$input_buffer_prefix*" $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set through [get_pins $new_outputs]
set paths_report $eco_dir/6_release_paths.rpt
file delete $paths_report
foreach corner {slow fast} {
  foreach {delay label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -through $through]
    dict set new_slack $corner $label [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
    report_checks -path_delay $delay -corner $corner -through $through -fields {fanout cap slew} \
      -digits 3 >> $paths_report
  }
  puts [format "eco: paths through the %d new cells at the %s corner: setup slack %.3f ns, hold slack %.3f ns" \
    [llength $new_outputs] $corner [dict get $new_slack $corner setup] [dict get $new_slack $corner hold]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $eco_dir/6_eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $eco_dir/6_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/6_eco_timing.rpt
