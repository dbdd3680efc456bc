# Hold repair on extracted wires of a routed design, with the router's own
# incremental routing and extraction between rounds. The caller sets
# routed_hold_margin and extraction_rules, and may set routed_fill_share,
# the share of the period that the repair keeps in hand, which above 0.002
# also puts ten times that share on the wires' capacitance.
set routed_options [list -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $extraction_rules]]
if {[info exists routed_fill_share]} {
  lappend routed_options -fill_share $routed_fill_share
}
repair_routed_timing {*}$routed_options
