# ============================================================================
# port_clocks.tcl
# Port and crossing registers trimmed against their clocks
# ============================================================================

# Port budgets count from the mean arrival of each clock, and sign-off holds
# every register on a port path within 5% of the period of that mean (33 ps
# on core_clk) at every corner. After the tree is built, the port registers
# that come early by more than a narrower band at the slow corner get a
# buffer ahead of their clock pins, one for the early ones of each leaf net.
# Late ones are only reported: moving them up the tree loaded the upper nets
# and shifted their neighbours, and the passes did not settle. The divider
# flops are left out, since they are clocked ahead of the tree on purpose:
# delayed as crossing registers in run 14, they took their divided clocks
# along, and each pass raised the floors it was meant to reach.
set port_band   15
set port_passes 3
set port_delay  BUFx4_ASAP7_75t_[lindex $vt_tags 0]

# A delay buffer drives at most this many clock pins. One BUFx2 on 24 to 27
# pins gave 78 ps of clock-pin slew at the typical corner (limit 60 ps), and
# one on four pins spread over 16 fF still gave 73 ps.
set delay_group 3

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
    if {[dict exists $::divider_names [$inst getName]]} {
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

    set buffers 0
    dict for {net members} $early {
      incr buffers [delay_clock_pins $members port_clock_delay]
    }
    puts "port clocks pass $pass: $buffers delay buffers"
    if {!$buffers} {
      break
    }
  }
  estimate_parasitics -placement
  report_port_offsets [port_offsets $registers] final
}

# Delay buffers ahead of the clock pins of one leaf net's members, in groups
# of neighbours no larger than delay_group, each buffer at its group's centre
proc delay_clock_pins {members tag} {
  set placed {}
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [lindex $member 0]]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {int(ceil([llength $placed] / double($::delay_group)))}]
  set size [expr {int(ceil([llength $placed] / double($groups)))}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item [lrange $placed $first [expr {$first + $size - 1}]] {
      lassign $item x y inst
      lappend pins [sta::find_pin [$inst getName]/CLK]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -load_pins $pins -buffer_cell $::port_delay -buffer_name $tag \
      -net_name ${tag}_net -location $location
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------

# The divided clocks' insertion target lies 70 ps after core_clk's, and the
# registers at the two ends of a crossing may differ by 60 ps at most. So
# core_clk registers on crossing paths are delayed until they lie no more
# than crossing_reach before the mean of the divided clock they meet. Port
# registers among them stay within port_room after core_clk's mean, since
# sign-off holds them to 33 ps of it and routing added 12 ps to one of them.
set crossing_reach  48
set port_room       14
set crossing_passes 4

proc find_crossing_registers {root_net} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set divided [get_name $clock]
    foreach {from to point} [list core_clk $divided startpoint $divided core_clk endpoint] {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes slow \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 4 \
                      -unique_paths_to_endpoint] {
        set pin [get_property $path $point]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] ||
            [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set clock_pin [clock_pin_of $inst]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $root_net ||
            [dict exists $::divider_names $name]} {
          continue
        }
        if {![dict exists $found $name] || $divided ni [dict get $found $name]} {
          dict lappend found $name $divided
        }
      }
    }
  }
  return $found
}

proc trim_crossing_clocks {root_net} {
  set block [ord::get_db_block]
  set crossing [find_crossing_registers $root_net]
  set port_names {}
  foreach register [find_port_registers $root_net] {
    dict set port_names [[lindex $register 0] getName] 1
  }

  for {set pass 0} {$pass <= $::crossing_passes} {incr pass} {
    estimate_parasitics -placement
    set core_mean [mean_clock_arrival core_clk slow]
    set floors {}
    foreach clock [lsort -unique [concat {*}[dict values $crossing]]] {
      dict set floors $clock [expr {[mean_clock_arrival $clock slow] - $::crossing_reach}]
    }

    set early {}
    set worst 0.0
    set worst_name ""
    dict for {name divided} $crossing {
      set floor [tcl::mathfunc::max {*}[lmap clock $divided { dict get $floors $clock }]]
      if {[dict exists $port_names $name]} {
        set floor [expr {min($floor, $core_mean + $::port_room)}]
      }
      set value [arrival_at [sta::find_pin $name/CLK] core_clk slow]
      if {$value eq "" || $value >= $floor} {
        continue
      }
      if {$floor - $value > $worst} {
        set worst [expr {$floor - $value}]
        set worst_name $name
      }
      set inst [$block findInst $name]
      set clock_pin [clock_pin_of $inst]
      dict lappend early [[$clock_pin getNet] getName] [list $inst $clock_pin]
    }
    set count 0
    dict for {net members} $early {
      incr count [llength $members]
    }
    puts [format "crossing clocks pass %d: %d core_clk registers, %d early, worst %.1f ps at %s" \
      $pass [dict size $crossing] $count $worst $worst_name]
    if {$pass == $::crossing_passes || !$count} {
      break
    }
    set buffers 0
    dict for {net members} $early {
      incr buffers [delay_clock_pins $members crossing_clock_delay]
    }
    puts "crossing clocks pass $pass: $buffers delay buffers"
  }
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# The tree builder balances gated branches only coarsely. In run 13 the
# earliest core_clk leaves (slice lookup registers at 348.9 ps) lay 26 ps
# before the mean and 85 ps before the crossing registers that must follow
# the divided clocks, against a skew limit of 60 ps. Each leaf net whose
# registers come early by more than leaf_band at the slow corner gets a copy
# of its driver ahead of those registers. Port and crossing registers keep
# their own trims.
set leaf_band   15
set leaf_passes 2

proc trim_early_leaves {root_net clock skip} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $::leaf_passes} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set leaves {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $skip [$inst getName]]} {
        continue
      }
      set clock_pin [clock_pin_of $inst]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$clock_pin getNet] eq $root_net ||
          [dict exists $::divider_names [$inst getName]]} {
        continue
      }
      set value [arrival_at $pin $clock slow]
      if {$value ne ""} {
        dict lappend leaves [[$clock_pin getNet] getName] [list $inst $value]
      }
    }

    set moved 0
    set nets 0
    dict for {name members} $leaves {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      if {$sum / [llength $members] >= $mean - $::leaf_band} {
        continue
      }
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $cell]} {
        set cell BUFx6f_ASAP7_75t_[lindex $::vt_tags end]
      }
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set box [[lindex $member 0] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins [sta::find_pin [[lindex $member 0] getName]/CLK]
      }
      set count [llength $pins]
      insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name leaf_clock_delay \
        -net_name leaf_clock_delay_net \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      incr moved $count
      incr nets
    }
    puts [format "early leaves pass %d: %s mean %.1f ps, %d leaf nets and %d registers delayed" \
      $pass $clock $mean $nets $moved]
    if {!$nets} {
      break
    }
  }
}
