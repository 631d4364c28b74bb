# ============================================================================
# change_place.tcl
# Clock, scan and placement of the ECO's cells
# ============================================================================

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc is_new {inst} {
  return [expr {[lsearch -exact $::added $inst] >= 0}]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The leaves of the group table's clock are the buffers under its gate that
# drive registers. Those that drive fewer than 20 are the clock trim's
# delay branches and stay as they are.
set leaves {}
set pending [list [net_of $group_gate GCLK]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend sinks $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $sinks] >= 20} {
    lappend leaves [list $net [[$net getFirstOutput] getInst] $sinks]
  }
}

# Mean rising arrival at a leaf's registers at the slow corner, on the
# base's extracted wires
proc leaf_arrival {sinks} {
  set values {}
  foreach inst $sinks {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [sta::find_pin [$inst getName]/CLK]]
    set at [string first "(cfg_clk ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 14}] end] %f:%f early late] == 2} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  if {![llength $values]} {
    error "change: no cfg_clk arrival at a group table leaf"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The table's registers are the latest of cfg_clk and read by core_clk
# registers, so the new ones take the four earliest leaves, four each, to
# stay inside the clock check's skew and crossing windows. Each sits by
# its leaf's buffer.
set ranked {}
foreach leaf $leaves {
  lassign $leaf net driver sinks
  lappend ranked [list [leaf_arrival $sinks] $net $driver]
}
set ranked [lsort -real -index 0 $ranked]
puts "change: [llength $leaves] leaves of the group table clock, [format %.1f [lindex $ranked 0 0]] to [format %.1f [lindex $ranked end 0]] ps at the slow corner"

set registers [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { cell [config_flop destination_enable $bit] }]
set placed [dict create]
foreach inst $registers bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lassign [lindex $ranked [expr {$bit / 4}]] arrival net driver
  [$inst findITerm CLK] connect $net
  dict set placed $inst [location $driver]
  puts [format "change: %s on %s (%.1f ps)" [$inst getName] [$net getName] $arrival]
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each other new cell starts at the mean place of the cells it shares nets
# with, base cells counted once they are known and new ones as they settle.
# Nets of more than 24 pins (reset, scan enable, clock) pull no cell.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend result $other_inst
      }
    }
  }
  return $result
}

for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $registers $inst] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[is_new $other] && ![dict exists $placed $other]} {
        continue
      }
      lassign [expr {[is_new $other] ? [dict get $placed $other] : [location $other]}] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set placed $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $placed $inst]} {
    error "change: no place found for [$inst getName]"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The group table's registers fill chains 8 and 9. Each byte lane of the new
# register joins one of them, ahead of the group table register nearest to
# it whose chain predecessor is also a group table register, so that no
# lockup is needed and both chains grow by eight.
set chain_rows {}
set file [open $::env(BASE_RESULTS)/reports/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $file

proc splice_lane {chain lane} {
  set previous ""
  set candidates {}
  foreach row $::chain_rows {
    lassign $row row_chain position name root
    if {$row_chain != $chain} {
      continue
    }
    if {$root eq $::group_gate && $previous eq $::group_gate} {
      lappend candidates $name
    }
    set previous $root
  }
  set lane_registers [lrange $::registers [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  set xs [lmap inst $lane_registers { lindex [location $inst] 0 }]
  set ys [lmap inst $lane_registers { lindex [location $inst] 1 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / 8.0}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / 8.0}]
  set best ""
  set best_distance 1e30
  foreach name $candidates {
    lassign [location [cell $name]] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no place in chain $chain"
  }

  # Along the lane in order of x, from the old scan input of the chosen
  # register to it
  set ordered [lsort -command { apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }} } $lane_registers]
  set scan_enable [net_of $best SE]
  set scan_in     [net_of $best SI]
  foreach inst $ordered {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_in
    set scan_in [[$inst findITerm QN] getNet]
  }
  move_pin $best SI $scan_in
  puts "change: lane $lane joins chain $chain ahead of $best"
}
splice_lane 8 0
splice_lane 9 1

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Base cells are locked while the new ones are legalized into free sites,
# then get their own status back
set statuses {}
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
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
}
check_placement

set moved 0
foreach inst $added {
  lassign [dict get $placed $inst] x y
  lassign [location $inst] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
puts [format "change: legalizing moved new cells by up to %.1f um" [expr {$moved / 1000.0}]]
