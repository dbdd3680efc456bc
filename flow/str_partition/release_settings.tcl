# str_partition release ECO settings: the release at half the threshold as new cells

if {![info exists ::env(ECO_DIR)]} {
  set ::env(ECO_DIR) build/str_partition_release/layout
}
source flow/str_partition/eco_settings.tcl

# start layout, patch and port map
set start_dir build/str_partition_eco/layout
set patch_dir build/str_partition_release/patch
set patch_netlist $patch_dir/str_squelch_release_patch.v
set port_map $patch_dir/ports.tsv
set patch_net_prefix u_squelch.release
set patch_cell_prefix u_squelch.release_
set patch_output_prefix u_squelch.

# input buffers
# Each input net of the patch is read through a buffer beside its driver,
# so that the X1 operand drivers see one small pin nearby. The hold term is
# read unbuffered: its net gives up the load pin that the patch output
# takes over, so its driver keeps its load.
set input_buffer_cell sg13g2_buf_1
set input_buffer_prefix u_squelch.release_buffer
set unbuffered_input length_and_above

# synthesis budget
# In the first routed ECO the buffer outputs were 0.22 to 0.58 ns later
# than their drivers' outputs, since each buffer drives the branch into the
# patch, so every buffered input is given 0.5 ns. The new wires to the load
# pin are given 0.2 ns. Inputs are driven as by an input buffer, and the
# output drives the load pin and about 40 um of wire.
set input_buffer_delay 0.5
set output_margin 0.2
set output_load 0.01

# placement
# New cells stay within the box of the patch's drivers and load pin, grown
# by this margin (um), and each input buffer within buffer_reach (um,
# Manhattan, center to center) of its driver: its clearance search reaches
# 3 rows and 40 sites (11 and 19 um) from where the legalizer put it.
set release_margin 30
set buffer_reach 30

# timing-driven placement
# Placed by wire alone, the patch's critical chain ran back and forth over
# 600 um between its operands (about 950 um east) and the load (1,236 um).
# Nets within 1 ns of the worst path through the patch, in the placement
# estimate, pull up to eight times harder.
set critical_range 1.0
set critical_weight 8.0

# pin clearance
# With the kept wires' pin clearance alone, a buffer's input beside a kept
# Metal2 wire had no access point, and a clearance of 0.3 um everywhere
# moved cells up to 60 um off their drivers. Each step is a clearance (um)
# and the rows and sites searched for it, tried in turn; the input buffers
# search closer to their drivers.
set clearance_steps {
  {0.3 4 80}
  {0.2 8 160}
}
set buffer_clearance_steps {
  {0.3 2 24}
  {0.2 3 40}
}

# checks on the routed ECO
# Setup through the new cells must not be negative at the slow corner in
# the flow's timer, and hold must keep the margin of both levels at the
# fast corner.
set setup_floor 0.0
