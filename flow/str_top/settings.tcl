# str_top layout settings, by stage

set design str_top
set netlist build/str_top/synth/str_top.v
set func_sdc constraints/str_top.func.sdc
set layout_dir build/str_top/layout
file mkdir $layout_dir
set_thread_count 8

# hardened partition and sample banks
set partition_cell str_partition
set partition_lef build/str_partition/layout/str_partition.lef
set partition_libs {
  slow build/str_partition/layout/str_partition_slow.lib
  fast build/str_partition/layout/str_partition_fast.lib
}
source flow/common/die_plan.tcl

# floorplan
set utilization 0.53
# The released spine of 262 rows, which the chip floorplan holds
set fixed_spine_rows 262
set row_height 3.78
# Rows stop 2.4 um short of a bank's side. A cell's NWell reaches 0.24 um
# past its row, the bank's own NWell lies at its edge, and the kit's rule
# NW.b1 wants 1.8 um of PWell between them. A halo of 1.89 um, snapped to
# the sites, left 1.7 um on the west side of bank 0.
set row_halo_x 2.4
set row_halo_y 1.89
set row_min_width 50.0
set pin_layer Metal3
set pin_order {
  clk rst_n clk_reg rst_reg_n
  smp_valid smp_ready smp_i smp_q smp_first smp_start smp_last
  sym_valid sym_ready sym_carrier sym_soft sym_first
  reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata
  test_mode scan_en scan_in scan_out
}

# power grid
set rail_width 0.44
set topmetal1_strap_width 6.0
set topmetal1_strap_pitch 100.0
set topmetal2_strap_width 10.0
set topmetal2_strap_pitch 100.0
set channel_strap_width 6.0
set bank_strap_width 2.0
set bank_strap_pitch 40.0

# scan
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_clocks {16 clk 17 clk 18 clk 19 clk_reg}
set scan_strip_width 20.16

# placement
set signal_layers Metal2-TopMetal1
set place_density 0.5

# spare cells
# Twenty groups along each logic band, 170 um apart, put a group within
# about 220 um of any point of the bands (plan, Floorplan, Spare cells).
set spare_columns 20
set spare_macro_clearance 20.0
set spare_search_rings 40
set ocv_derate 0.05
set setup_uncertainty 0.26
set worst_slack_limit -0.43

# A grade of this level (GRADE_SETTINGS) overlays these settings with its own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
