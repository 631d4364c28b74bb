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

# The functional constraints form the mode func. It must be named before
# any other mode is made, which would otherwise take over the default mode
# and drop its constraints.
proc read_constraints {} {
  set_mode func
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  stage_hook constraints
}

# Shift mode beside the functional one, so that hold repair also covers the
# scan clock. Its scenes exist before its constraints are read, because the
# port budgets count from the mean arrival of scan_clk in those scenes.
proc add_shift_mode {} {
  set macro_libs [lmap macro $::env(MACROS) { string cat $::platform/lib/NLDM/$macro.lib }]
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB_FILES) $macro_libs]
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $macro_libs]
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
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
proc load_stage {name {folder ""}} {
  if {$folder eq ""} {
    set folder $::results
  }
  set ::clock_tree_built [regexp {^[4-9]_} $name]
  read_db $folder/$name.odb
  read_constraints
  if {$::clock_tree_built} {
    add_shift_mode
  }
  set_wire_values
  set_layers
}

# SLVT share of the standard cells, held under the specification's 32% with
# room for the later stages. Repair swaps cells to SLVT wherever a path
# misses, so the SLVT cells with the most slack go back to LVT, which is
# unrestricted, until the share is down to the cap. Clock cells keep theirs.
proc limit_slvt {{cap_pct 30.0}} {
  set cells 0
  set slvt  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {$vt eq "SL" && ![$inst isDoNotTouch]} {
      lappend slvt [list $inst $base]
    }
  }
  set excess [expr {[llength $slvt] - int(floor($cap_pct / 100.0 * $cells))}]
  if {$excess <= 0} {
    puts [format "slvt: %d of %d cells, %.1f%%" [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}]]
    return
  }

  set ranked {}
  foreach item $slvt {
    lassign $item inst base
    set slack 1e30
    set clock 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      if {[sta::is_clock $pin]} {
        set clock 1
        break
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    if {!$clock} {
      lappend ranked [list $slack $inst $base]
    }
  }

  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    lassign $item slack inst base
    if {[replace_cell [$inst getName] ${base}L]} {
      incr swapped
    }
  }
  set left [expr {[llength $slvt] - $swapped}]
  puts [format "slvt: %d cells back to LVT, %d of %d cells left, %.1f%%" $swapped $left $cells \
    [expr {100.0 * $left / $cells}]]
}

# Paths through the destination enable ECO: out of its register into the
# ingress lookup (a cfg_clk to core_clk crossing), through the lookup mask,
# and into the read path, setup at the slow corner and hold at the fast one
proc report_change_paths {name} {
  set report $::results/reports/$name.change.rpt
  set registers [get_cells -quiet *destination_enable*]
  set masks [get_pins -quiet dest_enable_mask_*/Y]
  if {![llength $registers] || ![llength $masks]} {
    error "report_change_paths: no destination enable cells"
  }
  report_checks -path_delay max -scenes slow -from $registers -group_path_count 5 \
    -format full_clock -digits 1 > $report
  report_checks -path_delay max -scenes slow -through $masks -group_path_count 5 \
    -format full_clock -digits 1 >> $report
  report_checks -path_delay min -scenes fast -from $registers -group_path_count 5 \
    -format full_clock -digits 1 >> $report
  set crossing [worst_slack_of [find_timing_paths -path_delay max -scenes slow -from $registers \
    -to [get_clocks core_clk]]]
  set lookup [worst_slack_of [find_timing_paths -path_delay max -scenes slow -through $masks]]
  set hold [worst_slack_of [find_timing_paths -path_delay min -scenes fast -from $registers]]
  puts [format "change paths %s: crossing setup %.1f lookup setup %.1f hold %.1f" $name $crossing $lookup $hold]
}

proc worst_slack_of {paths} {
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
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
  if {"shift_fast" in [lmap scene [sta::scenes] { $scene name }]} {
    report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 10 \
      -format full_clock -digits 1 >> $report
    set shift_hold [expr {min([worst_slack -min -scene shift_slow], [worst_slack -min -scene shift_fast])}]
    append line [format " shift hold %.1f" $shift_hold]
  }
  puts $line
  set summary [open $::results/reports/$name.summary w]
  puts $summary $line
  close $summary
}
