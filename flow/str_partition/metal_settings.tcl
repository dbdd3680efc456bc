# str_partition metal-only ECO settings: the release change on spare cells

source flow/str_partition/eco_settings.tcl

# The ECO starts from the squelch ECO's routed partition, or from the
# layout that METAL_START names, and writes the folder that ECO_DIR names.
set start_dir build/str_partition_eco/layout
if {[info exists ::env(METAL_START)]} {
  set start_dir $::env(METAL_START)
}
set patch_dir build/str_partition_metal/patch
set patch_netlist $patch_dir/str_squelch_release_patch.v
set port_map $patch_dir/ports.tsv

# spare plan
# Every spare is named spare_r<row>c<col>_<kind><n>. A spare is free while
# each of its inputs is on the net of a spare tie cell and its output is on
# no net.
set spare_prefix spare_
set spare_tie_cell sg13g2_tielo
set spare_cells {
  sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1
}

# A gate takes a spare only within this distance (um, manhattan) outside
# the box of the pins that it connects to. About two grid pitches.
set spare_reach 420

# Distance to a frozen net counts twice: a long new branch slows the
# frozen path through that net's driver, mostly a small cell of the
# squelch's own compare, while a spare drives only the patch's own nets.
set frozen_pin_weight 2

# names of the patch's nets in the partition
set patch_net_prefix u_squelch.release
set patch_output_prefix u_squelch.
