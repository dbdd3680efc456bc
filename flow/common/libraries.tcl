# IHP SG13G2 views for the partition and the top

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# physical views
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $sram_dir/lef/$cell.lef
}

# timing corners
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C;
# the two are paired as the hold corner because the kit has nothing closer.
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $sram_cells {
  read_liberty -corner slow $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}
