# Hold repair on extracted wires of a routed design, with the router's own
# incremental routing and extraction between rounds. The caller sets
# routed_hold_margin and extraction_rules.
repair_routed_timing -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $extraction_rules]
