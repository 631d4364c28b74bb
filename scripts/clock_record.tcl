# ============================================================================
# clock_record.tcl
# Earliest and latest registers of a clock, with branches
# ============================================================================

set corner  $::env(CHECK_CORNER)
set clock   [expr {[info exists ::env(RECORD_CLOCK)] ? $::env(RECORD_CLOCK) : "core_clk"}]
set count   [expr {[info exists ::env(RECORD_COUNT)] ? $::env(RECORD_COUNT) : 20}]
set watch   [expr {[info exists ::env(RECORD_WATCH)] ? $::env(RECORD_WATCH) : ""}]
set paths_per_register 64

# Design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "SPEF"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Arrival of the rising edge at a clock pin, midway between early and late,
# as the project's clock check counts it
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival"
  }
  set value [expr {($early + $late) / 2}]
  expr {$value < 20 ? $value * 1000.0 : $value}
}

# Leaf driver and the nearest clock gate or mux above a clock pin
proc branch {pin} {
  set leaf ""
  set gate "root"
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$leaf eq ""} {
      set leaf "[get_full_name $cell] ($master)"
    }
    if {[regexp {^(ICG|DHL|DLL)} $master] || [string match "*mux*" [get_full_name $cell]] || [string match "*gate*" [get_full_name $cell]]} {
      set gate "[get_full_name $cell] ($master)"
      break
    }
    set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    if {![llength $input]} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} {
      break
    }
  }
  list $leaf $gate
}

# Registers of the clock, as the clock check counts them: the divider flops
# and the flops on their clock net are left out
set not_sinks {}
foreach generated [all_clocks] {
  if {[get_property $generated is_generated]} {
    foreach pin [get_fanin -to [get_property $generated sources] -startpoints_only] {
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
set times {}
set other {}
foreach name [list $clock cfg_clk xlat_clk] {
  set found [get_clocks $name]
  foreach pin [all_registers -clock $found -rise_clock $found -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]] || [get_full_name $cell] in $not_sinks} {
      continue
    }
    if {[catch {arrival $pin $found} value]} {
      continue
    }
    if {$name eq $clock} {
      dict set times [get_full_name $cell] [list $value $pin]
    } else {
      dict set other [get_full_name $cell] [list $value $name]
    }
  }
}
set sorted [lsort -real -index {1 0} -stride 2 $times]
set values [lmap {name entry} $times {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "record %s %s: %d registers, mean %.1f ps, min %.1f, max %.1f, wires from %s" \
  $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $wires]

# Crossing partners of one register: registers of other clocks that launch
# into it or capture from it, with their arrivals
proc partners {name} {
  set cell [get_cells $name]
  set found {}
  set data_pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set out_pins  [get_pins -quiet -of_objects $cell -filter "direction == output"]
  foreach {direction pins} [list to $data_pins from $out_pins] {
    if {![llength $pins]} {
      continue
    }
    foreach path [find_timing_paths -$direction $pins -path_delay max -group_path_count $::paths_per_register \
                    -endpoint_path_count $::paths_per_register -unique_paths_to_endpoint] {
      set far [expr {$direction eq "to" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      if {[catch {get_full_name [get_cells -of_objects $far]} partner]} {
        continue
      }
      if {[dict exists $::other $partner]} {
        dict set found $partner [dict get $::other $partner]
      }
    }
  }
  return $found
}

proc show {title names} {
  puts "\n$title"
  puts [format "%-52s %8s %-44s %-40s %s" register "ps" "leaf driver" "gate above" "crossing partners (count, latest)"]
  foreach name $names {
    lassign [dict get $::times $name] value pin
    lassign [branch $pin] leaf gate
    set found [partners $name]
    set text "none"
    if {[dict size $found]} {
      set latest ""
      set late -1
      set early 1e9
      dict for {partner entry} $found {
        lassign $entry time domain
        if {$time > $late} {
          set late $time
          set latest "$partner $domain [format %.1f $time]"
        }
        set early [expr {min($early, $time)}]
      }
      set text [format "%d, %s, earliest %.1f" [dict size $found] $latest $early]
    }
    puts [format "%-52s %8.1f %-44s %-40s %s" $name $value $leaf $gate $text]
  }
}

set names [dict keys $sorted]
show "$count earliest $clock registers at $corner" [lrange $names 0 [expr {$count - 1}]]
show "$count latest $clock registers at $corner" [lreverse [lrange $names end-[expr {$count - 1}] end]]

# Watched registers by pattern
if {$watch ne ""} {
  set hits [lsearch -all -inline -glob $names $watch]
  set values [lmap name $hits { lindex [dict get $times $name] 0 }]
  if {[llength $values]} {
    puts [format "\n%s registers matching %s: %d, mean %.1f ps, min %.1f, max %.1f" $clock $watch [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  show "$clock registers matching $watch, earliest first" [lrange $hits 0 [expr {$count - 1}]]
}

# Spread of the other clocks' registers that cross into this one
foreach name {cfg_clk xlat_clk} {
  set values [lmap {register entry} $other {expr {[lindex $entry 1] eq $name ? [lindex $entry 0] : [continue]}}]
  if {[llength $values]} {
    puts [format "\n%s registers at %s: %d, mean %.1f ps, min %.1f, max %.1f" $name $corner [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Worst setup path of the mode and its hold cells
puts "\nworst setup path at $corner"
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set hold_ps 0.0
set hold_cells 0
set previous 0.0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set time [get_property $point arrival]
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [get_property $pin direction] eq "output" && [regexp {^HB} [get_property $cell ref_name]]} {
    set hold_ps [expr {$hold_ps + $time - $previous}]
    incr hold_cells
  }
  set previous $time
}
set slack [get_property $path slack]
puts [format "%s to %s, slack %.1f ps, %d hold cells carrying %.1f ps" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  $slack $hold_cells $hold_ps]
report_checks -to [get_property $path endpoint] -path_delay max -fields {cap slew} -digits 1
