# Setup of the routed tile at SS alone, on exactly extracted wires; a round
# is routed and kept for any gain, and hold is left to the two-corner stage.
# The repair's own price of area held the tile at -11.9 ps with 6,125 um2
# free (RSZ-9933), so area is priced as the top prices it.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 2 -skip_hold -all_gains \
  -extract_args "-exact -ext_model_file $::platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M6"
