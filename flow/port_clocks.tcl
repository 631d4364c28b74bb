# ============================================================================
# port_clocks.tcl
# Port registers brought to their clock's mean arrival
# ============================================================================

# Port budgets count from the mean arrival of each clock, and sign-off holds
# every register on a port path within 5% of the period of that mean (33 ps
# on core_clk) at every corner. After the tree is built, the port registers
# that come early by more than a narrower band at the slow corner get a
# buffer ahead of their clock pins, one for the early ones of each leaf net.
# Late ones are only reported: moving them up the tree loaded the upper nets
# and shifted their neighbours, and the passes did not settle. The divider
# flops are left out, since they are clocked from the root on purpose.
set port_band   15
set port_passes 3
set port_delay  BUFx2_ASAP7_75t_[lindex $vt_tags 0]

# Clocks, ports held by case analysis, and the raw resets, whose paths are
# bounded by set_max_delay and count as no port path
set port_skip {core_clk scan_clk scan_en test_mode core_rst_n cfg_rst_n xlat_rst_n}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

# Registers at the ends of input paths and the starts of output paths, with
# their clock. Registers on the root net itself are the divider flops.
proc find_port_registers {root_net} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $::port_skip} {
      lappend inputs $port
    }
  }
  set found {}
  foreach {side ports} [list -from $inputs -to [all_outputs]] {
    set point [expr {$side eq "-from" ? "endpoint" : "startpoint"}]
    foreach path [find_timing_paths $side $ports -scenes slow -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path $point]
      if {[catch {get_name [get_property $path ${point}_clock]} clock] || $clock eq "" ||
          [get_property $pin is_port]} {
        continue
      }
      dict set found [get_full_name [get_cells -of_objects $pin]] $clock
    }
  }

  set registers {}
  dict for {name clock} $found {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      puts "port clocks: $name is a clock gate on a port path, left as it is"
      continue
    }
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne $root_net} {
      lappend registers [list $inst $clock_pin $clock]
    }
  }
  return $registers
}

# Rising-edge clock arrival at a pin in a scene, midway between early and
# late, as the port budgets count it
proc arrival_at {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc port_offsets {registers} {
  set means {}
  set offsets {}
  foreach register $registers {
    lassign $register inst clock_pin clock
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock slow]
    }
    set value [arrival_at [sta::find_pin [$inst getName]/CLK] $clock slow]
    if {$value ne ""} {
      lappend offsets [list [expr {$value - [dict get $means $clock]}] $inst $clock_pin $clock]
    }
  }
  return $offsets
}

proc report_port_offsets {offsets tag} {
  set worst {0 ""}
  foreach offset $offsets {
    if {abs([lindex $offset 0]) > abs([lindex $worst 0])} {
      set worst [list [lindex $offset 0] "[[lindex $offset 1] getName] ([lindex $offset 3])"]
    }
  }
  set outside 0
  foreach offset $offsets {
    if {abs([lindex $offset 0]) > $::port_band} {
      incr outside
    }
  }
  puts [format "port clocks %s: %d registers, %d outside %d ps, worst %.1f ps at %s" $tag \
    [llength $offsets] $outside $::port_band [lindex $worst 0] [lindex $worst 1]]
}

proc trim_port_clocks {root_net} {
  set registers [find_port_registers $root_net]
  for {set pass 0} {$pass < $::port_passes} {incr pass} {
    estimate_parasitics -placement
    set offsets [port_offsets $registers]
    report_port_offsets $offsets "pass $pass"

    set early {}
    foreach offset $offsets {
      lassign $offset gap inst clock_pin clock
      if {$gap < -$::port_band} {
        dict lappend early [[$clock_pin getNet] getName] [list $inst $clock_pin]
      }
    }

    dict for {net members} $early {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member inst clock_pin
        lappend pins [sta::find_pin [$inst getName]/CLK]
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $members]
      set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      insert_buffer -load_pins $pins -buffer_cell $::port_delay -buffer_name port_clock_delay \
        -net_name port_clock_delay_net -location $location
    }
    puts "port clocks pass $pass: [dict size $early] delay buffers"
    if {![dict size $early]} {
      break
    }
  }
  estimate_parasitics -placement
  report_port_offsets [port_offsets $registers] final
}
