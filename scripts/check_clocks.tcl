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

# A crossing pair is a register of the launching clock in the fan-in of a
# data input of a register of the capturing clock, whether the path between
# them is timed or under an exception, because the limit holds at the
# registers. Macros count as registers. Scan inputs, and the lockup latches
# that feed nothing else, are left out: scan_en is held low in this mode and
# shift runs every register on scan_clk, so a chain's hop between clocks
# carries no crossing. Clock gate enables are listed apart, as a gate's
# clock pin lies above its registers in the tree.
set directions {core_clk cfg_clk cfg_clk core_clk core_clk xlat_clk xlat_clk core_clk}
set scan_pins  {SI SE}
set path_cap   1000000
set over_shown 20

proc clock_pins {cell} {
  lmap pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    expr {[get_property $pin is_clock] ? $pin : [continue]}
  }
}

# Clock and arrival of the element behind a clock pin: the register, or the
# pin itself on a macro with a read and a write clock. A sink takes its
# insertion figures, other elements the arrival at the pin.
proc element {pin corner} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $::owners $name]} {
    return [list $name [dict get $::owners $name]]
  }
  if {[llength [clock_pins $cell]] > 1} {
    set name [get_full_name $pin]
  }
  if {![dict exists $::owners $name]} {
    set clock ""
    foreach candidate {core_clk cfg_clk xlat_clk} {
      if {![catch {arrival $pin $corner [get_clocks $candidate]} value]} {
        if {$clock ne ""} {
          error "$name has arrivals of $clock and $candidate"
        }
        set clock $candidate
        dict set ::times $name $value
      }
    }
    dict set ::owners $name $clock
  }
  list $name [dict get $::owners $name]
}

# Registers of the launching clock in the fan-in of some pins, with their
# arrivals. A register of no known clock can't be placed on either side, so
# it stops the check.
proc launchers {pins clock corner} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -trace_arcs all] {
    if {[get_property $pin is_port] || ![get_property $pin is_clock]} {
      continue
    }
    lassign [element $pin $corner] name owner
    if {$owner eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$owner eq $clock} {
      dict set found $name [dict get $::times $name]
    }
  }
  return $found
}

proc pair_text {start end} {
  format "%s at %.1f, %s at %.1f" $start [dict get $::times $start] $end [dict get $::times $end]
}

foreach corner $corners {
  set started [clock milliseconds]
  set times [dict get $arrivals $corner]
  set owners $domains
  set watch [expr {[info exists ::env(CHECK_WATCH)] ? $::env(CHECK_WATCH) : ""}]

  # Registers, latches and clock gates by clock
  array unset members
  foreach clock {core_clk cfg_clk xlat_clk} {
    set members($clock) {}
  }
  set elements {}
  set unclocked {}
  set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
  if {[catch {
    foreach pin [concat [all_registers -clock_pins] [clock_pins $gates]] {
      lassign [element $pin $corner] name clock
      set cell [get_cells -of_objects $pin]
      if {$clock eq ""} {
        lappend unclocked $name
        continue
      }
      lappend members($clock) $cell
      dict lappend elements [get_full_name $cell] [list $name $clock]
    }
  } message]} {
    result "crossing skew $corner" 0 "can't measure: $message"
    continue
  }
  if {[llength $unclocked]} {
    puts "note: [llength $unclocked] registers and gates reached by no functional clock, such as [lindex $unclocked 0]"
  }
  set gate_names {}
  foreach cell $gates {
    dict set gate_names [get_full_name $cell] 1
  }

  # Lockup latches: latches whose every load is a scan input
  set lockups {}
  foreach cell [get_cells -quiet -of_objects [all_registers -level_sensitive -clock_pins]] {
    set scan_only 1
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni $scan_pins} {
        set scan_only 0
      }
    }
    if {$scan_only} {
      dict set lockups [get_full_name $cell] 1
    }
  }

  set worst -1.0
  set worst_pair ""
  set counted 0
  set measured 1
  foreach {from to} $directions {
    set label "crossing [regsub {_clk$} $from {}]>[regsub {_clk$} $to {}] $corner"
    set pairs 0
    set direction_worst -1.0
    set direction_pair ""
    set ends {}
    set seen {}
    set over {}
    set side {scan {0 -1.0 ""} gate {0 -1.0 ""}}
    array unset inputs
    if {[catch {
      foreach clock [list $from $to] {
        if {![llength $members($clock)]} {
          error "no registers of $clock"
        }
      }

      # Capturing inputs that a launching register can reach. The smaller
      # side is searched, since the fan-out of all of core_clk takes about a
      # minute.
      if {[llength $members($to)] <= [llength $members($from)]} {
        set candidates [get_pins -of_objects [lsort -unique $members($to)] -filter "direction == input"]
      } else {
        set candidates [get_fanout -from [get_pins -of_objects [lsort -unique $members($from)] -filter "direction == output"] \
                          -endpoints_only -trace_arcs all]
      }
      set by_cell {}
      foreach pin $candidates {
        if {![get_property $pin is_port] && ![get_property $pin is_clock]} {
          dict lappend by_cell [get_full_name [get_cells -of_objects $pin]] $pin
        }
      }
      dict for {cell pins} $by_cell {
        if {![dict exists $elements $cell]} {
          continue
        }
        foreach pin $pins {
          if {[dict exists $gate_names $cell]} {
            set kind gate
          } elseif {[dict exists $lockups $cell] || [get_property $pin lib_pin_name] in $scan_pins} {
            set kind scan
          } else {
            set kind data
          }
          foreach entry [dict get $elements $cell] {
            lassign $entry end clock
            if {$clock eq $to} {
              lappend inputs($kind,$end) $pin
            }
          }
        }
      }

      # Every launching register in the fan-in of each capturing one
      foreach key [lsort [array names inputs]] {
        set kind [lindex [split $key ,] 0]
        set end [join [lrange [split $key ,] 1 end] ,]
        set found [launchers $inputs($key) $from $corner]
        if {![dict size $found]} {
          continue
        }
        set end_time [dict get $times $end]
        foreach start [dict keys $found] {
          dict set seen [list $start $end] 1
        }
        if {$kind ne "data"} {
          lassign [dict get $side $kind] count kind_worst kind_pair
          dict for {start start_time} $found {
            incr count
            set gap [expr {abs($start_time - $end_time)}]
            if {$gap > $kind_worst} {
              set kind_worst $gap
              set kind_pair [pair_text $start $end]
            }
          }
          dict set side $kind [list $count $kind_worst $kind_pair]
          continue
        }
        dict set ends $end 1
        dict for {start start_time} $found {
          incr pairs
          set gap [expr {abs($start_time - $end_time)}]
          if {$gap > $direction_worst} {
            set direction_worst $gap
            set direction_pair [pair_text $start $end]
          }
          if {$gap > $crossing_limit} {
            lappend over [list $gap $start $end]
          }
          if {$watch ne "" && ([string match $watch $start] || [string match $watch $end])} {
            puts [format "note: crossing %s, %s to %s, %.1f ps apart" [pair_text $start $end] $from $to $gap]
          }
        }
      }

      # Every timed path between the two clocks must join a pair found above.
      # One path is taken for each endpoint, and a list that reaches the cap
      # stops the check, as it may have been cut short.
      set timed [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes $corner \
                   -path_delay max -group_path_count $path_cap -endpoint_path_count 1]
      if {[llength $timed] >= $path_cap} {
        error "timed paths reach the cap of $path_cap"
      }
      set timed_ends 0
      foreach path $timed {
        set start_pin [get_property $path startpoint]
        set end_pin [get_property $path endpoint]
        if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
          continue
        }
        incr timed_ends
        set start [lindex [element $start_pin $corner] 0]
        set end_cell [get_full_name [get_cells -of_objects $end_pin]]
        set known 0
        if {[dict exists $elements $end_cell]} {
          foreach entry [dict get $elements $end_cell] {
            if {[dict exists $seen [list $start [lindex $entry 0]]]} {
              set known 1
            }
          }
        }
        if {!$known} {
          error "timed path from [get_full_name $start_pin] to [get_full_name $end_pin] joins no pair found"
        }
      }
    } message]} {
      result $label 0 "can't measure: $message"
      set measured 0
      continue
    }

    if {!$pairs} {
      result $label 0 "no crossing pairs found"
      set measured 0
      continue
    }
    result $label [expr {$direction_worst <= $crossing_limit}] \
      [format "%.1f ps over %d pairs into %d registers, limit %d (%s)" $direction_worst $pairs \
        [dict size $ends] $crossing_limit $direction_pair]
    puts [format "note: %s to %s has %d timed register endpoints, each on a pair found" $from $to $timed_ends]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$over_shown - 1}]] {
      lassign $entry gap start end
      puts [format "  over %s %.1f ps, %s to %s, %s" $corner $gap $from $to [pair_text $start $end]]
    }
    if {[llength $over] > $over_shown} {
      puts "  over $corner: [expr {[llength $over] - $over_shown}] more pairs from $from to $to"
    }
    dict for {kind figures} $side {
      lassign $figures count kind_worst kind_pair
      if {$count} {
        puts [format "note: %s to %s also meets at %d %s, %.1f ps at worst (%s), not held to the limit" \
          $from $to $count [expr {$kind eq "scan" ? "scan inputs" : "clock gate enables"}] $kind_worst $kind_pair]
      }
    }
    incr counted $pairs
    if {$direction_worst > $worst} {
      set worst $direction_worst
      set worst_pair "$direction_pair, $from to $to"
    }
  }
  result "crossing skew $corner" [expr {$measured && $counted > 0 && $worst <= $crossing_limit}] \
    [format "%.1f ps over %d crossing pairs, limit %d (%s)" $worst $counted $crossing_limit $worst_pair]
  puts [format "note: crossings at the %s corner measured in %.0f s" $corner \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}

if {$failures} {
  puts "check_clocks: FAIL, $failures targets missed at the $corners corner"
  exit 1
}
puts "check_clocks: $corners corner met"
exit 0
