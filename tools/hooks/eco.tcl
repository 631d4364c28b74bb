# ============================================================================
# eco.tcl
# Routed repair rounds of the layout tool
# ============================================================================

# Repair, reroute and extract in rounds, taking back the rounds that lose
repair_routed_timing -rounds 3 -hold_margin 5 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -for_timing] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set ::eco_repaired 1
