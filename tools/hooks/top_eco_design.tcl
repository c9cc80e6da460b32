# Slew and capacitance of the routed top, with its test pins free of case
# analysis, repaired on exactly extracted wires with the router kept to the
# top's signal layers. Hold is left to the shift mode's own round.
repair_routed_timing -skip_hold -setup_margin 2 \
  -extract_args "-exact -ext_model_file $::platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit $::env(ROUTE_TIME_LIMIT)"
