# ============================================================================
# change_repair.tcl
# Routed repair of the paths that the ECO changed
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_2_change_route

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing 6_3_change_repair_start

# ----------------------------------------------------------------------------
# Base cells
# ----------------------------------------------------------------------------

# Base cells neither move nor change size. Repair sizes and buffers the
# ECO's own cells and nets, and a base cell on a failing path may only take
# another threshold flavour of its own master, which has the same outline
# and pins.
set base_masters [dict create]
foreach inst [$block getInsts] {
  if {![string match dest_enable* [$inst getName]] && ![string match *destination_enable* [$inst getName]]} {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 1
  }
}

proc flavour_swap {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      set name [get_full_name $inst]
      set db_inst [$::block findInst $name]
      if {$db_inst eq "NULL" || ![dict exists $::base_masters [$db_inst getName]]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        continue
      }
      if {[regexp {^(SDF|ICG|DFF|DHL|DLL|TAPCELL)} $master]} {
        continue
      }
      set target [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
      unset_dont_use [get_lib_cells */$target]
      $db_inst setDoNotTouch 0
      replace_cell $name $target
      $db_inst setDoNotTouch 1
      incr swapped
    }
  }
  bar_cells
  return $swapped
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
set swapped [flavour_swap]
puts "change_repair: $swapped base cells to a faster flavour"
repair_timing -setup -skip_last_gasp
# Hold is repaired where it fails, with no margin, since a margin would pad
# base paths that meet it
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin -0.01
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
bar_cells

# New buffers are legalized around the locked base cells
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $base_masters [$inst getName]]} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach item $statuses {
  lassign $item inst status
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/6_3_change_repair.drc.rpt

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set file [open $results/reports/6_3_change_repair.cells w]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_masters $name]} {
    puts $file "added $name $master"
    incr added
  } elseif {[dict get $base_masters $name] ne $master} {
    puts $file "resized $name [dict get $base_masters $name] $master"
  }
}
close $file
puts "change_repair: $added cells added in all"

save_stage 6_3_change_repair
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing 6_3_change_repair
write_spef $results/6_3_change_repair.spef
report_change_paths 6_3_change_repair
