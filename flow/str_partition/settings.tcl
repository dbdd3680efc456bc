# str_partition layout settings, by stage

set design str_partition
set netlist build/str_partition/synth/str_partition.v
set func_sdc constraints/str_partition.func.sdc
set layout_dir build/str_partition/layout
file mkdir $layout_dir
set_thread_count 8

# floorplan
set utilization 0.52
set aspect_ratio 2.0
set core_margin 11.34
set macro_halo 10.0
set macro_channel 40.0
set response_table_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set skirt_buffer_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set eco_max_density 35
# The released outline, 3,512 sites by 217 rows and the margins, which the
# chip floorplan holds, whatever the area of the cells.
set fixed_die {1685.76 842.94}

# partition pins, west to east along the south edge
set pin_groups {
  {sym_*}
  {rr_*}
  {ct_*}
  {sn_*}
  {bk0_*}
  {clk rst_n test_mode scan_en scan_in* scan_out*}
  {bk1_*}
  {skirt_lo_in_* skirt_lo_out_* skirt_hi_in_* skirt_hi_out_*}
}
set pin_layers {Metal2 Metal4}
set pin_pitch 0.96
set pin_group_gap 4.8

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 60.48
set metal5_macro_strap_pitch 30.24
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 50.0

# scan
set scan_chains 4
set scan_band_height 15.12
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# placement
set signal_layers Metal2-Metal5
set place_density 0.62

# spare cells
# An 8 x 4 grid puts a group within about 206 um of any point of the core,
# the reach that the plan derives (Floorplan, Spare cells).
set spare_columns 8
set spare_rows 4
set spare_macro_clearance 12.0
set spare_keepouts {}
set spare_search_rings 40
set worst_slack_limit -0.43

# A grade of this level (GRADE_SETTINGS) overlays these settings with its own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
