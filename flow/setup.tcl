# ============================================================================
# setup.tcl
# Libraries, corners and timing settings for every stage
# ============================================================================

set design      $::env(DESIGN)
set platform    $::env(PLATFORM_DIR)
set flow_dir    $::env(FLOW_DIR)
set results     $::env(RESULTS)
set vt_tags     $::env(VT_TAGS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The macros have a typical view only, which serves every corner under the
# extra derate of the constraints. A session that writes a timing view loads
# its one corner alone.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Cells for repair and trees
# ----------------------------------------------------------------------------

# As in synthesis, with two differences: scan flops and lockup latches are
# placed by the flow's own scripts, and the HB delay cells are freed for hold
# repair, where one of them replaces two or three buffers.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}
proc bar_cells {} {
  set_dont_use [get_lib_cells [lmap pattern $::dont_use { string cat */ $pattern }]]
  unset_dont_use [get_lib_cells */HB*]
}
bar_cells

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Hooks of the layout tool, kept apart from the flow
proc stage_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set hook $::env(LAYOUT_HOOKS)/$name.tcl
    if {[file exists $hook]} {
      source $hook
    }
  }
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  stage_hook constraints
}

proc set_wire_values {} {
  source $::platform/setRC.tcl

  # The platform's clock estimate is 51 ohm/um. The tree is routed on M5 and
  # above, which has about 19.
  set_wire_rc -clock -layer M5
}

# Signals on M2 to M7, clock trees on M4 and above. M8 and M9 carry only
# the power mesh.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Stages from the clock tree on read the constraints with propagated clocks
proc load_stage {name} {
  if {[regexp {^[4-9]_} $name]} {
    set ::clock_tree_built 1
  }
  read_db $::results/$name.odb
  read_constraints
  set_wire_values
  set_layers
}

proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# Timing summary of one corner, to a report file per stage
proc report_stage_timing {name} {
  set report $::results/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock \
    -digits 1 >> $report
  report_design_area >> $report

  # Arbiter loop: head register to arbiter to pop and back, and on to the
  # grant registers
  set heads [get_cells -quiet *u_slice.head*]
  set grants [get_cells -quiet u_egress.grant*]
  if {[llength $heads]} {
    set loop $::results/reports/$name.loop.rpt
    report_checks -path_delay max -scenes slow -from $heads -to [concat $heads $grants] \
      -group_path_count 5 -format full -fields {fanout capacitance} -digits 1 > $loop
  }
  set wns  [worst_slack -max -scene slow]
  set tns  [total_negative_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set line [format "timing %s: wns %.1f tns %.1f hold %.1f" $name $wns $tns $hold]
  puts $line
  set summary [open $::results/reports/$name.summary w]
  puts $summary $line
  close $summary
}
