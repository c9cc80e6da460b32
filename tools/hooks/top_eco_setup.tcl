# Setup of the routed top at SS alone, on exactly extracted wires, with the
# router kept to the top's signal layers. A round is routed and kept for any
# gain; hold is left to the two-corner stage.
repair_routed_timing -setup_margin 2 -skip_hold -all_gains \
  -extract_args "-exact -ext_model_file $::platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(ROUTE_TIME_LIMIT)"
