# ============================================================================
# eco.tcl
# Routed repair rounds of the layout tool
# ============================================================================

# Repair, reroute and extract in rounds, taking back the rounds that lose.
# Setup repair leaves the clock tree as built, since the port registers must
# stay within 30 ps of their clock's mean arrival. Sign-off counts the port
# budgets from its own mean arrival, and its slack on port paths has stood
# up to 10 ps away from this extraction's either way: run 21 read +9.0 ps
# here and -0.5 ps in sign-off on div_sync into the quarter-rate divider,
# run 22 +1.8 and +5.4 ps. The setup margin is 12 ps, and rounds are kept for
# any gain. Neither changed run 21, where no round found a gain on that path.
repair_routed_timing -rounds 3 -setup_margin 12 -hold_margin 5 -all_gains -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -for_timing] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set ::eco_repaired 1
