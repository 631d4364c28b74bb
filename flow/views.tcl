# ============================================================================
# views.tcl
# Timing model and constraints of the routed block, one mode and corner
# ============================================================================

# One corner a session: with several loaded, each view gets the slow
# clock-to-output. The constraints lose their driving cells, which the model
# would count into every arc, and which name the library of one corner.
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set stage  [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_final"}]
set views  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results/views"}]

switch -- $mode {
  func    { set sdc [lindex $::env(FLOW_SDC) 0] }
  shift   { set sdc $::env(SHIFT_SDC) }
  default { error "views: no constraints for mode $mode" }
}

set clean $views/${design}_${mode}_model.sdc
set source [open $sdc]
set target [open $clean w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# The port budgets pick their reference pin from the extracted arrivals, and
# the loads that the constraints set take effect once the parasitics are
# read again.
set ::clock_tree_built 1
read_db $results/$stage.odb
read_spef $views/$design.spef
read_sdc $clean
read_spef $views/$design.spef
stage_hook views

write_timing_model -corner $corner -library_name ${design}_${mode}_$corner \
  $views/${design}_${mode}_$corner.lib

# Hand-off constraints of the mode, as timed here
if {$corner eq "slow"} {
  write_sdc $views/${design}_$mode.sdc
}
