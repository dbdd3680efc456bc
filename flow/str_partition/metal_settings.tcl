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
set wire_delay 0.0025
# Of seeds 1 to 8 on the release 1.2 partition, 2 gave the best routed slack.
set mapping_seed 2
set mapping_steps 200000
set mapping_temperature 2.0

# names of the patch's nets in the partition
set patch_net_prefix u_squelch.release
set patch_output_prefix u_squelch.
