# ============================================================================
# finish.tcl
# Fill, checks, final database and hand-off views
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(FINISH_FROM)

set views $results/views
file mkdir $views

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# Every row is filled, decaps first where they fit. Fill of each threshold
# flavour is offered, since the filler keeps to its neighbour's implant.
set fill_cells {}
foreach fill_vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$fill_vt
  }
}
filler_placement $fill_cells
global_connect
check_placement
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage 7_final
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v

# A layout fault only warns here: sign-off judges the layout, and the views
# are still written for the figures that it needs.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $views/$design.spef
read_spef $views/$design.spef
report_stage_timing 7_final
report_clock_latency -digits 1 > $results/reports/7_final.latency.rpt
report_clock_skew -digits 1 >> $results/reports/7_final.latency.rpt
