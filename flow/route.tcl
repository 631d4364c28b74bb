# ============================================================================
# route.tcl
# Global route, repair on routes, detailed route
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_cts

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

stage_hook route
global_route -congestion_report_file $results/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
limit_slvt
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
bar_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# M8 and M9 carry only the power mesh.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/5_route.drc.rpt
save_stage 5_route
