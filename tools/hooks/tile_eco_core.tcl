# Setup of the routed tile's core input paths at SS alone, on exactly
# extracted wires, with their budget widened by the flow (eco_setup.tcl). A
# round is routed and kept for any gain. No buffer is taken out, so that the
# core inputs' hold padding stays, and hold is left to the two-corner stage.
repair_routed_timing -setup_margin 2 -skip_hold -all_gains -repair_args "-skip_buffer_removal" \
  -extract_args "-exact -ext_model_file $::platform/rcx_patterns.rules" \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M6"
