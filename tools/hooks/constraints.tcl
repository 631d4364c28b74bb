# ============================================================================
# constraints.tcl
# Layout tool aims at the sign-off timer
# ============================================================================

# Sign-off times by the Liberty tables on one extraction, without crosstalk.
# The layout tool's default aim adds coupling, a 4% share on late data and
# port delays that grow with a missed clock: in run 12 it read copy_ready's
# worst path 97 ps worse and its hold 45 ps tighter than sign-off did, so
# repair chased paths that sign-off passes and put hold buffers where none
# were needed. The table-only aim read both within 13 ps of sign-off.
set_signoff_aim -placed
