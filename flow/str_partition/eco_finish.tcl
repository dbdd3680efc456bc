# str_partition ECO finish: fill, the final database and its report

source flow/str_partition/eco_settings.tcl
source flow/common/libraries.tcl
read_def $eco_dir/6_eco_routed.def
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl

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
foreach inst [[ord::get_db_block] getInsts] {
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

# report
set extraction_spef $eco_dir/6_eco.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $extraction_spef
read_spef $extraction_spef
report_design_area
puts [format "eco: worst setup slack %.3f ns slow, %.3f ns fast; worst hold slack %.3f ns slow, %.3f ns fast; extracted at nominal capacitance" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $eco_dir/6_eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $eco_dir/6_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/6_eco_timing.rpt
