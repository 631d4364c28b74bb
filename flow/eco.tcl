# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route

# Router violations left over would stop a plain extraction; timing is read
# regardless, and the faults are counted by the router's own check.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing 6_eco_start

# core_clk's spread and crossing skew, then port registers that routing
# left late, get other flavours of their clock cells, ahead of the repair
# rounds, which then see the new clock arrivals
source $flow_dir/port_eco.tcl
source $flow_dir/port_clocks.tcl
source $flow_dir/clock_eco.tcl
trim_clock_spread
speed_late_port_clocks
source $flow_dir/hold_surplus.tcl
trim_hold_surplus

# A repair round of the layout tool itself, where it has one, sets
# ::eco_repaired. Otherwise a plain round follows: repair on the extracted
# wires, reroute what moved.
set ::eco_repaired 0
stage_hook eco
if {!$::eco_repaired} {
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -hold -hold_margin 5
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  bar_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/reports/6_eco.drc.rpt
}

# Slew and load keep 5% of their limits in hand. Both modes hold scan_en
# constant, so the timer read no transition on its tree and no repair
# touched it, while sign-off's limit check read the tree's INVx1, driving
# twelve INVx2, at 326 ps against 320 in both modes (this extraction: 333
# ps). The case analysis of scan_en is lifted for this repair alone.
extract_parasitics -ext_model_file $rules -for_timing
global_route -start_incremental
bar_cells
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 5 -cap_margin 5
foreach {mode value} {shift 1 func 0} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/6_eco_limits.drc.rpt

# Threshold swaps need no new wires, since every flavour of a cell has the
# same pins
limit_slvt

save_stage 6_eco
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing 6_eco
