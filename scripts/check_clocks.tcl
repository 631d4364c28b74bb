# ============================================================================
# check_clocks.tcl
# Insertion delay and skew of each clock domain
# ============================================================================

# Targets of the specification, in ps. The insertion delay is the mean
# arrival at the registers' clock pins from the core_clk port at the slow
# corner; neighbours balance to it, so it is held to a band around the
# target. Skew is held at the slow and the fast corner alike.
set targets {
  core_clk 380
  cfg_clk  450
  xlat_clk 450
}
set insertion_band 20
set skew_limit     60
set crossing_limit 60
set crossing_paths 2000

# Each corner is timed in a session of its own. With both corners loaded in
# one session, a divided clock's latency up to its divider mixed them: the
# slow corner read about 45 ps early and the fast one as much late.
set corners {slow fast}
if {![info exists ::env(CHECK_CORNER)]} {
  set failures 0
  foreach corner $corners {
    if {[catch {exec env CHECK_CORNER=$corner [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr}]} {
      incr failures
    }
  }
  if {$failures} {
    puts "check_clocks: FAIL at $failures of [llength $corners] corners"
    exit 1
  }
  puts "check_clocks: PASS"
  exit 0
}
set corners [list $::env(CHECK_CORNER)]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
define_corners {*}$corners
foreach corner $corners {
  set libs $::env([string toupper $corner]_LIB_FILES)
  if {![llength $libs]} {
    puts "check_clocks: FAIL, no libraries of the $corner corner"
    exit 1
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: no SPEF given, wires estimated from the placement"
}

set failures 0
proc result {name ok figure} {
  puts [format "%-24s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} {
    incr ::failures
  }
}

# Arrival of the rising edge at a clock pin, midway between early and late
# as the constraints' port budgets count it, in ps
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of [get_name $clock] at [get_full_name $pin] in the $corner corner"
  }
  set value [expr {($early + $late) / 2}]
  expr {$value < 20 ? $value * 1000.0 : $value}
}

# ----------------------------------------------------------------------------
# Insertion delay and skew by domain
# ----------------------------------------------------------------------------

# Macros and the dividers are no sinks of the tree. A divider flop feeds a
# divided clock's source; the other flops of its counter share its clock net,
# which the flow takes straight from the root.
set not_sinks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        lappend not_sinks [get_full_name $cell]
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          if {[get_property $clock_pin is_clock]} {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
              lappend not_sinks [get_full_name [get_cells -of_objects $load]]
            }
          }
        }
      }
    }
  }
}

set arrivals {}
set domains {}
set elsewhere {}
foreach corner $corners {
  dict for {clock target} $targets {
    set found [get_clocks -quiet $clock]
    if {![llength $found]} {
      result "$clock insertion" 0 "clock not in the constraints"
      continue
    }
    set values {}
    foreach pin [all_registers -clock $found -rise_clock $found -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]] || [get_full_name $cell] in $not_sinks} {
        continue
      }
      # A register that all_registers gives under this clock but that the
      # edge of another clock reaches is counted there
      if {[catch {arrival $pin $corner $found} value]} {
        dict incr elsewhere $clock
        continue
      }
      set name [get_full_name $cell]
      dict set arrivals $corner $name $value
      dict set domains $name $clock
      lappend values $value
      if {![info exists early] || $value < [lindex $early 0]} {
        set early [list $value $name]
      }
      if {![info exists late] || $value > [lindex $late 0]} {
        set late [list $value $name]
      }
    }
    if {![llength $values]} {
      result "$clock insertion" 0 "no registers"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$corner eq "slow"} {
      result "$clock insertion" [expr {abs($mean - $target) <= $insertion_band}] \
        [format "%.1f ps mean over %d registers, target %d +- %d" $mean [llength $values] $target $insertion_band]
    } else {
      puts [format "%-24s      %.1f ps mean over %d registers at the fast corner" "$clock insertion" $mean [llength $values]]
    }
    result "$clock skew $corner" [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps, limit %d (%s at %.1f, %s at %.1f)" [expr {$high - $low}] $skew_limit \
        [lindex $early 1] $low [lindex $late 1] $high]
    unset early late
  }
}

dict for {clock count} $elsewhere {
  puts "note: $clock reaches [expr {$count / [llength $corners]}] of its registers only by another clock's edge"
}

# ----------------------------------------------------------------------------
# Crossings between core_clk and the divided clocks
# ----------------------------------------------------------------------------

foreach corner $corners {
  set worst 0.0
  set worst_pair ""
  set counted 0
  set times [dict get $arrivals $corner]
  set pairs {}
  set read_ends {}
  foreach {from to} {core_clk cfg_clk cfg_clk core_clk core_clk xlat_clk xlat_clk core_clk} {
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes $corner \
                      -path_delay $delay -group_path_count $crossing_paths -endpoint_path_count 1] {
        if {[catch {
          set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
          set end   [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }]} {
          continue
        }
        if {![dict exists $times $start] || ![dict exists $times $end]} {
          continue
        }
        dict set pairs [list $start $end] [list $from $to]
        if {$from eq "core_clk" && $to eq "cfg_clk"} {
          dict set read_ends [get_full_name [get_property $path endpoint]] 1
        }
      }
    }
  }

  # The cfg_clk registers that read core_clk state take it from many
  # registers each, of which the paths above give only the latest. Every
  # core_clk register in their fan-in is a crossing register too.
  foreach end_pin [dict keys $read_ends] {
    set end [get_full_name [get_cells -of_objects [get_pins $end_pin]]]
    foreach pin [get_fanin -to [get_pins $end_pin] -startpoints_only] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        set start [get_full_name $cell]
        if {[dict exists $domains $start] && [dict get $domains $start] eq "core_clk" && [dict exists $times $start]} {
          dict set pairs [list $start $end] {core_clk cfg_clk}
        }
      }
    }
  }

  set watch [expr {[info exists ::env(CHECK_WATCH)] ? $::env(CHECK_WATCH) : ""}]
  dict for {pair clocks} $pairs {
    lassign $pair start end
    set gap [expr {abs([dict get $times $start] - [dict get $times $end])}]
    incr counted
    if {$watch ne "" && ([string match $watch $start] || [string match $watch $end])} {
      puts [format "note: crossing %s at %.1f, %s at %.1f, %s to %s, %.1f ps apart" $start \
        [dict get $times $start] $end [dict get $times $end] {*}$clocks $gap]
    }
    if {$gap > $worst} {
      set worst $gap
      set worst_pair [format "%s at %.1f, %s at %.1f, %s to %s" $start [dict get $times $start] \
        $end [dict get $times $end] {*}$clocks]
    }
  }
  result "crossing skew $corner" [expr {$counted > 0 && $worst <= $crossing_limit}] \
    [format "%.1f ps over %d crossing pairs, limit %d (%s)" $worst $counted $crossing_limit $worst_pair]
}

if {$failures} {
  puts "check_clocks: FAIL, $failures targets missed at the $corners corner"
  exit 1
}
puts "check_clocks: $corners corner met"
exit 0
