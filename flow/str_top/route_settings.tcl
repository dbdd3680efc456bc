# str_top settings for routing and fill

source flow/str_top/cts_settings.tcl

# global route
# Metal2 keeps more of its tracks than in the partition, because the skirt
# links between partitions 1 and 2 cross the spine in the 40 um gap on
# Metal2, Metal4 and TopMetal1 alone.
set routing_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set crossing_layers {Metal2 Metal4 TopMetal1}
set route_slack_limit -0.8

# antennas, detailed route and fill
set diode_cell sg13g2_antennanp
set route_bottom_layer Metal1
set route_top_layer TopMetal1
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The same margin as after the clock tree. With 0.06 ns, sign-off read
# +0.036 ns of hold into bank 0 (run route-t3).
set routed_hold_margin 0.1
set routed_repair_hook tools/hooks/routed_repair.tcl
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A grade of this level (GRADE_SETTINGS) overlays these settings with its own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
