# Repair on the routed layout
# The router's own repair times the extracted wires at every loaded corner, mends hold and the limits, routes
# the changed nets again and takes back a round that made things worse. The caller sets routed_repair_rounds,
# routed_setup_margin, routed_hold_margin and top_layer, and has the platform's extraction rules in $platform.
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
