# ============================================================================
# place.tcl
# Layout tool settings ahead of timing-driven placement
# ============================================================================

# Every port keeps a buffer of its own. Under the sign-off aim the tool
# would leave ports with a stated outside delay unbuffered, which the
# sign-off's electrical check counts as ports meeting logic directly.
set_opt_config -keep_port_buffers 1
