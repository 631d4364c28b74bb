# ============================================================================
# eco.tcl
# Routed repair rounds of the layout tool
# ============================================================================

# Repair, reroute and extract in rounds, taking back the rounds that lose.
# Setup repair leaves the clock tree as built, since the port registers must
# stay within 30 ps of their clock's mean arrival. The 5 ps setup margin
# covers the gap to sign-off's extraction: run 14 ended at +0.8 ps here and
# at -2.4 ps in sign-off, on ing_desc into the ingress skid register.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 5 -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -for_timing] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set ::eco_repaired 1
