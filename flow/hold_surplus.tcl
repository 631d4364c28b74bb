# ============================================================================
# hold_surplus.tcl
# Hold cells that a setup-critical path can spare, on the routed database
# ============================================================================

# Hold repair before routing saw other clock arrivals and wires. In run 17
# sign-off found ing_desc[59] into u_ingress.skid_desc[59] 5.1 ps short of
# setup at the slow corner while carrying four hold cells (244 ps there),
# with 75.7 ps of hold slack left at the fast corner. The layout tool's
# worst slack at its end was +3.6 ps, 8.7 ps above sign-off's on that path.
# So each endpoint within surplus_setup of failing setup at the slow corner
# loses the hold cells of its worst path that its hold slack, the worst of
# every scene, can spare, keeping surplus_keep. A hold cell's delay at the
# fast corner is taken as surplus_ratio of its slow one (0.39 to 0.46 on
# that path). Only cells that drive the path alone are taken, so no other
# endpoint loses hold time.
set surplus_setup 25
set surplus_keep  15
set surplus_ratio 0.5

proc trim_hold_surplus {} {
  set block [ord::get_db_block]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::surplus_setup] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }

  set chosen {}
  foreach end $ends {
    # An output port can end a path too
    set pin [get_pins -quiet $end]
    if {![llength $pin]} {
      set pin [get_ports -quiet $end]
    }
    if {![llength $pin]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold <= $::surplus_keep} {
      continue
    }
    # One path end at a time: the timer frees them on the next search
    set path_end [lindex [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1 \
                            -endpoint_path_count 1] 0]
    set previous ""
    set cells {}
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $point_pin]
      if {[regexp {^(hold[0-9]+)/Y$} $name -> cell] && $previous ne ""} {
        set inst [$block findInst $cell]
        set output [$inst findITerm Y]
        if {$inst ne "NULL" && [regexp {^(HB|BUF)} [[$inst getMaster] getName]] &&
            [llength [[$output getNet] getITerms]] == 2} {
          lappend cells [list [expr {$arrival - $previous}] $cell]
        }
      }
      set previous $arrival
    }
    set spare [expr {$hold - $::surplus_keep}]
    foreach item [lsort -real -decreasing -index 0 $cells] {
      lassign $item delay cell
      set fast [expr {$delay * $::surplus_ratio}]
      if {$fast <= $spare && ![dict exists $chosen $cell]} {
        dict set chosen $cell 1
        set spare [expr {$spare - $fast}]
      }
    }
  }
  set names [dict keys $chosen]
  puts "hold surplus: [llength $ends] endpoints within $::surplus_setup ps of setup, [llength $names] hold cells to remove"
  # Called with no name, the command would strip every buffer
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
