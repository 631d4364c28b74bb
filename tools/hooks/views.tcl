# ============================================================================
# views.tcl
# Layout tool settings of the timing view sessions
# ============================================================================

# Sign-off and the chip's timer take each input arc of a gate alone, but
# the layout tool times inputs that share one net as switching together.
# In run 22 that put the fall through an AO32 with A2 and A3 on
# axi_awaddr[2] 18.5 ps early, and the slow view asked 17.2 ps more hold
# than sign-off's reading of the layout. The views are written with each
# arc alone.
set_joint_inputs 0
