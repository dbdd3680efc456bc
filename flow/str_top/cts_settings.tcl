# str_top settings for the clock tree and timing repair

source flow/str_top/settings.tcl

# The kit's cells allow a fanout of 8, the tree's leaves included.
set clock_cluster_size 8
set clock_max_skew 0.15
set hold_margin 0.1

# A grade of this level (GRADE_SETTINGS) overlays these settings with its own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
