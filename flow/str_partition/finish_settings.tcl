# str_partition settings from the clock tree on, by stage

source flow/str_partition/settings.tcl

# clock tree and timing repair
# The kit's cells allow a fanout of 8, the tree's leaves included.
set clock_cluster_size 8
set clock_max_skew 0.15
set hold_margin 0.1

# global and detailed routing
# Signal wires start on Metal2: on Metal1 they ran 0.21 um under the skirt
# buffer's edge, short of the wide-metal spacing that the router does not check.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_bottom_layer Metal2
set route_top_layer Metal5
set route_slack_limit -0.8
set diode_cell sg13g2_antennanp
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Hold is repaired once more on extracted wires, with the top's margin:
# on the global routes the response table's address kept only +0.051 ns
# at sign-off (run record-p4).
set routed_hold_margin 0.1
set routed_repair_hook tools/hooks/routed_repair.tcl
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}


# A grade of this level (GRADE_SETTINGS) overlays these settings with its own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
