# ============================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

# Cells fill about 40% of the free rows. A target density above that keeps
# each slice's logic near its macros instead of spreading it to the pins.
set density 0.60

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $density
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

stage_hook place
global_placement -timing_driven -density $density -skip_initial_place
source $flow_dir/clock_root.tcl

# scan_en is held by case analysis in the functional mode, so its port is
# buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
