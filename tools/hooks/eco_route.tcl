# Detailed route of the partition's ECO. The trunk nets, which keep their
# wires as regular wires, go first and give way last, so the router leaves
# them where they are. The caller sets trunk_nets, eco_dir and the layers.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $eco_dir/6_eco_drc.rpt -verbose 1 -first_nets $trunk_nets
