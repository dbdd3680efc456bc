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
# Every spare is named spare_r<row>c<col>_<kind><n>, and the kinds come from
# the plan's own script. A spare is free while each of its inputs is on the
# net of a spare tie cell and its output is on no net.
set spare_prefix spare_
set plan [open flow/common/spares.tcl]
set plan_text [read $plan]
close $plan
if {![regexp {set spare_group \{([^\}]*)\}} $plan_text -> spare_group] ||
    ![regexp {set spare_tie_master (\S+)} $plan_text -> spare_tie_cell]} {
  error "eco: flow/common/spares.tcl gives no spare group or tie cell"
}
set spare_cells [lmap {kind master count} $spare_group {set master}]

# A gate takes a spare only within this distance (um, manhattan) outside
# the box of the pins that it connects to. About two grid pitches.
set spare_reach 420

# Distance to a frozen net counts six times. The operand nets of the
# squelch's own compare are driven by X1 cells whose paths to the run
# registers had +0.42 ns; at a weight of 2 the routed branches to the
# spares put 0.1 pF on them and cost about 1 ns (-0.400 ns against
# -0.389 ns at 6).
set frozen_pin_weight 6

# timing model of the mapping, slow corner: a spare's delay and the delay of
# a micron of wire driven by a cell of size 1, and the annealing that
# improves the mapping by it
set gate_delay 0.2
# 0.15 fF a micron (below) at about 20 ns/pF, what the timer gives the
# frozen sg13g2_a221oi_1 drivers, for a patch gate's own net
set wire_delay 0.003
# What new wire costs a frozen net is measured by the timer with
# probe_load pF more on it. Routed wire came to 0.15 fF a micron at the slow
# corner, pins included (median of the 54 nets over 100 um on the spares).
# A frozen driver may take new wire until its slew reaches slew_target,
# 80% of the kit's 2.51 ns: an sg13g2_a221oi_1 with 700 um of routed wire
# reached 2.78 ns. At 1.2 ns no mapping fits: ten operand nets would have
# 17 to 363 um of room, and the nearest spare groups lie 70 to 250 um from
# their drivers.
set probe_load 0.05
set wire_capacitance 0.00015
set slew_target 2.0
# The seed is fixed so that the mapping repeats; it is not tuned.
set mapping_seed 1
set mapping_steps 200000
set mapping_temperature 2.0

# names of the patch's nets in the partition
set patch_net_prefix u_squelch.release
set patch_output_prefix u_squelch.

# Clock delay for the squelch's registers (useful skew), on spare buffers
# alone. The frozen compare into the run registers had +0.42 ns, and the
# release term adds a spare gate and its branches to the spare row south of
# the squelch, which the mapping cannot bring under about -0.39 ns at the
# slow corner. Every register of the squelch hangs on its own subtree
# (squelch_clock_root), whose clock arrives 0.16 ns before the launching
# registers' at the slow corner. Measured on the squelch ECO's routed
# partition with the patch, delaying that subtree as a whole is bounded by
# hold from outside the squelch into it (at least +0.31 ns at the fast
# corner, func and shift, removal included), by setup from it to the rest
# (at least +1.52 ns, scan_out), and by sign-off's port skew (0.5 ns from
# the mean). The two buffers, the free buf_2 nearest to the subtree's root
# and to its second level, gave 0.67 ns at the slow corner and 0.25 ns at
# the fast one in run metal-p2: hold kept, but the squelch's registers are
# port registers, and the port skew failed at 0.668 ns.
set clock_delays {
  {squelch_clock_root/A} {spare_r2c5_buf0}
  {squelch_clock_l2_0/A squelch_clock_l2_1/A squelch_clock_l2_2/A} {spare_r3c4_buf0}
}
