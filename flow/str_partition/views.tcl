# str_partition timing view of one corner (VIEW_CORNER), and the abstract

source flow/str_partition/finish_settings.tcl

# layout folder, the partition's own unless LAYOUT_DIR names another
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}

# The kit's extraction rules are nominal. Slow and fast take the spread of
# its other rule sets as a capacitance scale, as sign-off does.
set view_corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C capacitance 1.12}
  typ  {cells typ_1p20V_25C   srams typ_1p20V_25C   capacitance 1.0}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C capacitance 0.88}
}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner $::env(VIEW_CORNER)
set view [dict get $view_corners $corner]

# Only this corner's views are read: with several corners loaded, a fast
# view takes the slow corner's clock-to-output.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
foreach cell $sram_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $view srams].lib
}
read_db $layout_dir/final.odb

# The view's arcs start at the pins, so the ports get no driving cell.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $func_sdc

# extracted parasitics at the corner's capacitance
set spef $layout_dir/final_$corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.nominal
set input [open $spef.nominal]
set text [read $input]
close $input
set output [open $spef w]
puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $view capacitance] PF"]
close $output
file delete $spef.nominal
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $layout_dir/${design}_$corner.lib
puts [format "views: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Abstract for the top: pins on the south edge, supply pins on TopMetal1, and
# every layer in use blocked over the outline.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef
}
