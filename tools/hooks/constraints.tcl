# ============================================================================
# constraints.tcl
# Layout tool aims at the sign-off timer
# ============================================================================

# Timing, repair and reports of every stage foretell the sign-off timer's
# reading, on top of the constraints' own derates.
set_signoff_aim
