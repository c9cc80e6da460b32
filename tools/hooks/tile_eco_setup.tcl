# Setup of the routed tile at SS alone, on exactly extracted wires; a round
# is routed and kept for any gain, and hold is left to the two-corner stage.
repair_routed_timing -setup_margin 2 -skip_hold -all_gains \
  -extract_args "-exact -ext_model_file $::platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M6"
