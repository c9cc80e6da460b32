# Hold of the routed top on exactly extracted wires, both corners loaded,
# with the router kept to the top's signal layers. Each round is routed and
# kept only if it gains.
repair_routed_timing -setup_margin 2 -hold_margin 2 -hold_args "-allow_setup_violations" \
  -extract_args "-exact -ext_model_file $::platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(ROUTE_TIME_LIMIT)"
