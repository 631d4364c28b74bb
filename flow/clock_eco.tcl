# ============================================================================
# clock_eco.tcl
# core_clk spread and crossing skew, on the routed database
# ============================================================================

# The clock tree stage delays the crossing registers on wires estimated from
# the placement, and routing then moves whole branches: in run 19 the
# earliest core_clk registers came 12 ps earlier than estimated and the
# crossing registers 3 ps later, and skew rose from 51.9 to 63.3 ps. Here, on
# the extracted wires, a leaf driver whose registers lie outside their
# window gets the next threshold flavour of the same cell (SLVT, LVT, RVT),
# which moves its branch by 3 to 8 ps with the same pins and no wire change.
# Sizes are not stepped: the repair round does not legalize them, and six
# overlaps stopped the finish stage in run 21. A driver moves only if no
# register below it would come near its other bound, a move that leaves a
# register further outside its window is taken back, and a round that makes
# the worst figure worse is undone.

# The limits keep 6 ps of the 60 ps that the specification allows for skew
# and crossing skew, for the clock check's own extraction.
set spread_limit   54
set crossing_limit 54
set spread_rounds  8

set eco_flavours {SL L R}

proc eco_flavour_step {master direction} {
  if {![regexp {^((?:BUF|ICG)\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set at [expr {[lsearch -exact $::eco_flavours $flavour] + $direction}]
  if {$at < 0 || $at >= [llength $::eco_flavours]} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $::eco_flavours $at]
}

# Registers of the three clocks by name, with their clock pins and clocks.
# The divider flops, and the flops on their clock net, take the root's edge
# on purpose and are left out, as the clock check leaves them out.
proc eco_registers {} {
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          if {[get_property $clock_pin is_clock]} {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
              dict set dividers [get_full_name [get_cells -of_objects $load]] 1
            }
          }
        }
      }
    }
  }
  set found {}
  foreach clock {core_clk cfg_clk xlat_clk} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]] || [dict exists $dividers $name]} {
        continue
      }
      dict set found $name [list $pin $clock]
    }
  }
  return $found
}

# The core root: the output of the first cell behind the core_clk port that
# is not a buffer, the test clock mux
proc eco_core_root {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm core_clk] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      error "clock spread eco: core_clk reaches no cell"
    }
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {![regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
      return $net
    }
  }
  error "clock spread eco: no core root"
}

# Arrivals of every register, the earliest and latest of each clock, the
# worst crossing skew, and each crossing register's bounds from the
# registers at the other end, on both sides
proc eco_measure {registers} {
  set times {}
  set edges {}
  dict for {name entry} $registers {
    lassign $entry pin clock
    set value [eco_arrival $pin $clock]
    if {$value eq ""} {
      continue
    }
    dict set times $name $value
    if {![dict exists $edges $clock]} {
      dict set edges $clock [list $value $value]
    }
    lassign [dict get $edges $clock] early late
    dict set edges $clock [list [expr {min($early, $value)}] [expr {max($late, $value)}]]
  }

  set worst_crossing 0.0
  set ::eco_worst_pair ""
  set bounds {}
  dict for {name partners} $::crossing_partners {
    if {![dict exists $times $name]} {
      continue
    }
    set value [dict get $times $name]
    foreach entry $partners {
      set partner [lindex $entry 0]
      if {![dict exists $times $partner]} {
        continue
      }
      set time [dict get $times $partner]
      foreach {one other} [list $name $time $partner $value] {
        lassign [expr {[dict exists $bounds $one] ? [dict get $bounds $one] : {-1e9 1e9}}] low high
        dict set bounds $one [list [expr {max($low, $other - $::crossing_limit)}] \
          [expr {min($high, $other + $::crossing_limit)}]]
      }
      if {abs($time - $value) > $worst_crossing} {
        set worst_crossing [expr {abs($time - $value)}]
        set ::eco_worst_pair [format "%s at %.1f, %s at %.1f" $name $value $partner $time]
      }
    }
  }
  list $times $edges $worst_crossing $bounds
}

# Worst excess of spread over the limit among the clocks, and core_clk's
# spread
proc eco_spread {edges} {
  set worst -1e9
  dict for {clock pair} $edges {
    set worst [expr {max($worst, [lindex $pair 1] - [lindex $pair 0] - $::spread_limit)}]
  }
  return $worst
}

proc eco_core_spread {edges} {
  lassign [dict get $edges core_clk] early late
  expr {$late - $early}
}

# Whether every register below a clock net can move one step the given way:
# none may want the other way, or come within eco_step of its other bound.
# Buffers and clock gates below pass the move on. An empty answer means yes.
set eco_step 9

proc eco_branch_check {net direction times wants lows highs depth} {
  if {$depth > 4} {
    return "branch too deep"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name [$inst getName]]
    if {[dict exists $times $name]} {
      set value [dict get $times $name]
      if {[dict exists $wants $name] && [lindex [dict get $wants $name] 0] != $direction} {
        return "$name wants the other way"
      }
      if {$direction > 0 && $value + $::eco_step > [dict get $highs $name]} {
        return "$name would pass its late bound"
      }
      if {$direction < 0 && $value - $::eco_step < [dict get $lows $name]} {
        return "$name would pass its early bound"
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      return "drives $master $name"
    }
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set answer [eco_branch_check [$output getNet] $direction $times $wants $lows $highs [expr {$depth + 1}]]
    if {$answer ne ""} {
      return $answer
    }
  }
  return ""
}

# Registers below a clock net, through buffers and clock gates
proc eco_branch_registers {net times depth} {
  set found {}
  if {$depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name [$inst getName]]
    if {[dict exists $times $name]} {
      lappend found $name
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend found {*}[eco_branch_registers [$other getNet] $times [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# How far a register lies outside its window
proc eco_excess {name value lows highs} {
  expr {max(0.0, [dict get $lows $name] - $value, $value - [dict get $highs $name])}
}

proc trim_clock_spread {} {
  set block [ord::get_db_block]
  set registers [eco_registers]
  if {![info exists ::divider_names]} {
    set ::divider_names {}
  }
  find_crossing_registers [eco_core_root]

  lassign [eco_measure $registers] times edges crossing bounds
  set before [list [eco_core_spread $edges] $crossing]
  puts [format "clock spread eco: %d registers, core_clk spread %.1f ps, crossing skew %.1f ps (%s)" \
    [dict size $times] [eco_core_spread $edges] $crossing $::eco_worst_pair]

  for {set round 0} {$round < $::spread_rounds} {incr round} {
    if {[eco_spread $edges] <= 0 && $crossing <= $::crossing_limit} {
      break
    }

    # Each register's window: the spread limit from both ends, and its
    # crossing partners
    set wants {}
    set lows {}
    set highs {}
    dict for {name value} $times {
      lassign [dict get $edges [lindex [dict get $registers $name] 1]] early late
      set low  [expr {$late - $::spread_limit}]
      set high [expr {$early + $::spread_limit}]
      if {[dict exists $bounds $name]} {
        lassign [dict get $bounds $name] partner_low partner_high
        set low  [expr {max($low, $partner_low)}]
        set high [expr {min($high, $partner_high)}]
      }
      dict set lows $name $low
      dict set highs $name $high
      if {$value < $low} {
        dict set wants $name [list 1 $value $low $high]
      } elseif {$value > $high} {
        dict set wants $name [list -1 $value $low $high]
      }
    }

    # Leaf drivers whose registers all want the same way, or can take it
    set moves {}
    set refused {}
    set reasons {}
    dict for {name want} $wants {
      set inst [$block findInst $name]
      set net [[$inst findITerm CLK] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $moves [[$driver getInst] getName]] ||
          [dict exists $refused [[$driver getInst] getName]]} {
        continue
      }
      # A driver at the end of its steps passes the move to the one above it
      set cell [$driver getInst]
      set direction [lindex $want 0]
      set master [eco_flavour_step [[$cell getMaster] getName] $direction]
      for {set up 0} {$master eq "" && $up < 2} {incr up} {
        set input [lindex [lmap iterm [$cell getITerms] {
          expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
        }] 0]
        if {$input eq "" || [[$input getNet] getFirstOutput] eq "NULL"} {
          break
        }
        set net [$input getNet]
        set cell [[$net getFirstOutput] getInst]
        if {[dict exists $moves [$cell getName]] || [dict exists $refused [$cell getName]]} {
          break
        }
        set master [eco_flavour_step [[$cell getMaster] getName] $direction]
      }
      set reason [expr {$master eq "" ? "no step from [[$cell getMaster] getName]" : ""}]
      if {$reason eq ""} {
        set reason [eco_branch_check $net $direction $times $wants $lows $highs 0]
      }
      if {$reason eq ""} {
        dict set moves [$cell getName] $master
      } else {
        dict set refused [$cell getName] 1
        lappend reasons [list [expr {abs([lindex $want 1] - ($direction > 0 ? [lindex $want 2] : [lindex $want 3]))}] \
          $name [$cell getName] $reason]
      }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $reasons] 0 5] {
      lassign $item gap name cell reason
      puts [format "clock spread eco round %d: %s %.1f ps outside, driver %s, %s" $round $name $gap $cell $reason]
    }
    if {![dict size $moves]} {
      puts "clock spread eco round $round: [dict size $wants] registers outside their window, no driver can move"
      break
    }
    set undo {}
    set below {}
    dict for {name master} $moves {
      set inst [$block findInst $name]
      dict set undo $name [[$inst getMaster] getName]
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      dict set below $name [eco_branch_registers [$output getNet] $times 0]
      replace_cell $name $master
    }
    lassign [eco_measure $registers] new_times new_edges new_crossing new_bounds

    # A move that left any of its registers further outside its window than
    # before is taken back
    set taken_back 0
    dict for {name names} $below {
      foreach register $names {
        if {![dict exists $new_times $register]} {
          continue
        }
        if {[eco_excess $register [dict get $new_times $register] $lows $highs] >
            [eco_excess $register [dict get $times $register] $lows $highs] + 0.5} {
          replace_cell $name [dict get $undo $name]
          dict unset undo $name
          incr taken_back
          break
        }
      }
    }
    if {$taken_back} {
      lassign [eco_measure $registers] new_times new_edges new_crossing new_bounds
    }
    set old_worst [expr {max([eco_spread $edges], $crossing - $::crossing_limit)}]
    set new_worst [expr {max([eco_spread $new_edges], $new_crossing - $::crossing_limit)}]
    puts [format "clock spread eco round %d: %d registers outside, %d drivers moved, %d taken back, spread %.1f ps, crossing skew %.1f ps" \
      $round [dict size $wants] [dict size $moves] $taken_back [eco_core_spread $new_edges] $new_crossing]
    if {$new_worst > $old_worst || $taken_back == [dict size $moves]} {
      dict for {name master} $undo {
        replace_cell $name $master
      }
      puts "clock spread eco round $round: undone"
      break
    }
    lassign [list $new_times $new_edges $new_crossing $new_bounds] times edges crossing bounds
  }
  puts [format "clock spread eco: spread %.1f to %.1f ps, crossing skew %.1f to %.1f ps (%s)" \
    [lindex $before 0] [eco_core_spread $edges] [lindex $before 1] $crossing $::eco_worst_pair]
}
