# ============================================================================
# change_route.tcl
# Detailed routing of the nets that the ECO touched
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_1_change

# Old wires of the touched nets go, guides stay. Every other net keeps its
# wires, which the router treats as fixed.
set file [open $results/reports/6_1_change.nets]
set names [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change_route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "change_route: [llength $names] nets without wires"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/6_2_change_route.drc.rpt
check_antennas

save_stage 6_2_change_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 6_2_change_route
write_spef $results/6_2_change_route.spef
report_change_paths 6_2_change_route
