# ============================================================================
# views.tcl
# Timing model of the routed block, one corner
# ============================================================================

# One corner a session: with several loaded, each view gets the slow
# clock-to-output. The constraints lose their driving cells, which the model
# would count into every arc.
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)

set clean $results/views/${design}_model.sdc
set source [open [lindex $::env(FLOW_SDC) 0]]
set target [open $clean w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_db $results/7_final.odb
read_sdc $clean
read_spef $results/views/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner \
  $results/views/${design}_$corner.lib
