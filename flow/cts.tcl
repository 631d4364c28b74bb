# ============================================================================
# cts.tcl
# Clock trees, port budgets from the tree, timing repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# before the flops, and hold repair would then pay for the gap. Their clock
# pins leave the net for the build and join the leaf net of the nearest flop
# on the same clock afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set sinks {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] || ![$other isInputSignal]} {
        continue
      }
      lappend sinks $other
    }

    # A macro behind a clock gate of its own stays on the gate's output
    if {![llength $sinks]} {
      continue
    }
    lappend macro_clocks [list $iterm $net $sinks]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Skew is bounded below the 60 ps target, so the builder spends none of it on
# data paths and leaves room for routing.
# SLVT buffers: the LVT family adds about a tenth to the latency, and the
# tree is a small share of the cells.
set tree_cells [lmap size {4 6f 8 10 12f 16f} { string cat BUFx $size _ASAP7_75t_ [lindex $vt_tags end] }]
stage_hook cts
clock_tree_synthesis -max_skew 45 -buf_list $tree_cells -root_buf [lindex $tree_cells end]
repair_clock_nets

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach entry $macro_clocks {
  lassign $entry iterm net sinks
  lassign [centre $iterm] x y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign [centre $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    continue
  }

  # The macro's clock pin gets a buffer of its own, fed from the net ahead of
  # that flop's leaf buffer, so it arrives with the flops and its load stays
  # off their leaf net. On the leaf net itself, three header macros slowed
  # their flops' clock edge to 186 ps and made them the latest in the tree.
  set leaf_net [$best getNet]
  set driver [$leaf_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
    $iterm connect [[[$driver getInst] findITerm A] getNet]
  } else {
    $iterm connect $leaf_net
  }
  lassign [centre $best] bx by
  set macro_pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -load_pins [list $macro_pin] -buffer_cell [lindex $tree_cells 0] \
    -buffer_name macro_clock -net_name macro_clock_net \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
}

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------

# The constraints count port delays from the mean clock arrival once the
# tree stands, so they are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source $flow_dir/clock_balance.tcl
source $flow_dir/port_clocks.tcl
pull_crossing_partners $core_root
set trimmed {}
foreach register [find_port_registers $core_root] {
  dict set trimmed [plain_name [[lindex $register 0] getName]] 1
}
dict for {name divided} [find_crossing_registers $core_root] {
  dict set trimmed $name 1
}
trim_early_leaves $core_root core_clk $trimmed
trim_port_clocks $core_root
trim_crossing_clocks $core_root

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair leaves the tree as built: its last steps would move clock
# arrivals, and port registers must stay within 30 ps of their clock's mean.
# Hold buffers come from the slower thresholds: they need delay, and SLVT
# cells count against the share of the specification.
repair_timing -setup -skip_last_gasp
limit_slvt
add_shift_mode
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
bar_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_latency -digits 1 > $results/reports/4_cts.latency.rpt
report_clock_skew -digits 1 >> $results/reports/4_cts.latency.rpt
save_stage 4_cts
