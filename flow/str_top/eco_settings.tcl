# str_top settings for the ECO on the routed database

source flow/str_top/route_settings.tcl

# port hold
# Flat timing read input hold 0.07 to 0.10 ns worse than this level alone
# (runs route-t1 and eco-t1), so inputs keep 0.15 ns here.
set port_hold_margin 0.15
set port_delay_cell sg13g2_dlygate4sd1_1
set port_hold_rounds 3

# bank pin hold
# Sign-off read bank pin hold 0.04 ns below the layout's figure on nominal
# wires (run route-t3), so the banks keep 0.15 ns on the fast corner's wires.
set bank_pattern *u_memory
set bank_hold_margin 0.15
set corner_capacitance {slow 1.12 fast 0.88}

# A grade of this level (GRADE_SETTINGS) overlays these settings with its own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
