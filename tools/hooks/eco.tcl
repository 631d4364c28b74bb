# ============================================================================
# eco.tcl
# Routed repair rounds of the layout tool
# ============================================================================

# Repair, reroute and extract in rounds, taking back the rounds that lose.
# Setup repair leaves the clock tree as built, since the port registers must
# stay within 30 ps of their clock's mean arrival.
repair_routed_timing -rounds 3 -hold_margin 5 -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -for_timing] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set ::eco_repaired 1
