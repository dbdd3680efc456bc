# str_partition ECO finish: fill, the final database and its report

source flow/str_partition/eco_settings.tcl
source flow/common/libraries.tcl
read_def $eco_dir/6_eco_routed.def
set test_inputs_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/common/parasitics.tcl

# fill
filler_placement $filler_cells
global_connect
check_placement
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
puts "eco: $fill_count fill cells placed"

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
