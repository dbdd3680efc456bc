# Hand-off settings: the layouts that the views come from, and the corners

set partition_layout $::env(HANDOFF_PARTITION_LAYOUT)
set top_layout $::env(HANDOFF_TOP_LAYOUT)
set work_dir $::env(HANDOFF_WORK)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $work_dir $handoff_dir

# corners, as for the partition's timing views
set corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C capacitance 1.12}
  typ  {cells typ_1p20V_25C   srams typ_1p20V_25C   capacitance 1.0}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C capacitance 0.88}
}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
