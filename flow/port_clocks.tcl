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

# The database escapes the brackets of a register's name, and the timer's
# names have none. Names are compared in the timer's form: with the two
# mixed, ingress and translation registers with an index escaped the port
# room and the leaf trims' skip list up to run 16.
proc plain_name {name} {
  string map {\\ {}} $name
}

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
      if {$gap < -$::port_band && ![dict exists $::pulled_partners [plain_name [$inst getName]]]} {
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
proc delay_clock_pins {members tag {cell ""}} {
  if {$cell eq ""} {
    set cell $::port_delay
  }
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
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $tag \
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
# than crossing_reach before the latest register of a divided clock that
# they meet. Port registers among them stay within port_room after core_clk's
# mean, since sign-off holds them to 33 ps of it and routing added 12 ps to
# one of them: in runs 12 to 16 the ingress port registers that met the
# cfg_clk reset synchronizer were lifted from about the mean to 26 ps after
# it, and routing left them 36 to 42 ps after it, beyond sign-off's port band.
# Routing then moved a crossing pair up to 12 ps further apart: with a reach
# of 48 ps the first layout of release 1.6's RTL read 59.7 ps between
# fault_clear and the fault record at the slow corner.
set crossing_reach  46
set port_room       14
set crossing_passes 6

# The registers at the far end of each core_clk register's crossing paths
# are kept in ::crossing_partners, by name, with their clock and with "in"
# where they launch into it. The search takes up to crossing_path_count
# paths to each endpoint: four, as up to run 16, named 86 of the 334 core_clk
# registers that launch into the divided clocks, and 1,024 names nearly all.
# Where a port or a macro stands at the far end, or the search stopped at
# its count, ::crossing_at_mean holds the pair, and the divided clock's mean
# counts.
set crossing_path_count 1024

proc find_crossing_registers {root_net} {
  set block [ord::get_db_block]
  set found {}
  set ::crossing_partners {}
  set ::crossing_at_mean {}
  set paths_to {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set divided [get_name $clock]
    foreach {from to point} [list core_clk $divided startpoint $divided core_clk endpoint] {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes slow \
                      -path_delay max -group_path_count 100000 -endpoint_path_count $::crossing_path_count \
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
            [dict exists $::divider_names [$inst getName]]} {
          continue
        }
        if {![dict exists $found $name] || $divided ni [dict get $found $name]} {
          dict lappend found $name $divided
        }
        set partner ""
        set far [get_property $path [expr {$point eq "endpoint" ? "startpoint" : "endpoint"}]]
        if {![get_property $far is_port]} {
          set partner [get_full_name [get_cells -of_objects $far]]
        }
        set direction [expr {$point eq "endpoint" ? "in" : "out"}]
        dict incr paths_to "[expr {$point eq "endpoint" ? $name : $partner}] $divided"
        if {$partner eq ""} {
          dict set ::crossing_at_mean "$name $divided" 1
        } elseif {![dict exists $::crossing_partners $name] ||
                  [list $partner $divided $direction] ni [dict get $::crossing_partners $name]} {
          dict lappend ::crossing_partners $name [list $partner $divided $direction]
        }
      }
    }
  }
  dict for {pair count} $paths_to {
    if {$count >= $::crossing_path_count} {
      puts "crossing registers: the search stopped at $count paths to $pair"
      lassign $pair end divided
      dict for {name partners} $::crossing_partners {
        if {$name eq $end || [lsearch -exact -index 0 $partners $end] >= 0} {
          dict set ::crossing_at_mean "$name $divided" 1
        }
      }
    }
  }
  return $found
}

# A register's floor counts from the registers that launch into it from a
# divided clock, each at its own arrival, and from that clock's mean where
# ::crossing_at_mean holds the pair or a partner has no clock pin (a macro).
proc crossing_floor {name divided floors times_name} {
  upvar 1 $times_name times
  set ::floor_partner ""
  set ::floor_partner_time -1e9
  set reach {}
  set clocks_seen {}
  if {[dict exists $::crossing_partners $name]} {
    foreach entry [dict get $::crossing_partners $name] {
      lassign $entry partner clock direction
      if {![dict exists $times $partner]} {
        set pin [sta::find_pin $partner/CLK]
        dict set times $partner [expr {$pin eq "" || $pin eq "NULL" ? "" : [arrival_at $pin $clock slow]}]
      }
      set time [dict get $times $partner]
      if {$time ne ""} {
        lappend reach [expr {$time - $::crossing_reach}]
        lappend clocks_seen $clock
        if {$time - $::crossing_reach > $::floor_partner_time} {
          set ::floor_partner [list $partner $clock $time]
          set ::floor_partner_time [expr {$time - $::crossing_reach}]
        }
      }
    }
  }
  foreach clock $divided {
    if {$clock ni $clocks_seen || [dict exists $::crossing_at_mean "$name $clock"]} {
      lappend reach [dict get $floors $clock]
    }
  }
  tcl::mathfunc::max {*}$reach
}

# Delay cells for the crossing registers, in order of their delay at the
# slow corner behind a BUFx12f on three flop clock pins and 3 fF, in ps, as
# the timer reads the kit's Liberty. A register is delayed by the cell that
# brings it nearest above its floor, and a delay cell already in place is
# swapped for the next one up or down the list, with no wire change. Up to
# run 18 every step was a BUFx4 of about 28 ps: the readers of the cfg_clk
# group table needed 407 ps at the slow corner and came out at 427 to 431
# ps, 67.5 ps after core_clk's earliest register.
set delay_ladder {
  BUFx6f_ASAP7_75t_SL 15.8
  BUFx4f_ASAP7_75t_SL 18.0
  BUFx6f_ASAP7_75t_L  18.9
  BUFx3_ASAP7_75t_SL  19.8
  BUFx4f_ASAP7_75t_L  21.4
  BUFx3_ASAP7_75t_L   23.6
  BUFx6f_ASAP7_75t_R  23.9
  BUFx4_ASAP7_75t_SL  25.2
  BUFx4f_ASAP7_75t_R  27.2
  BUFx2_ASAP7_75t_L   28.3
  BUFx4_ASAP7_75t_L   29.6
  BUFx3_ASAP7_75t_R   30.0
  BUFx5_ASAP7_75t_R   32.1
  BUFx2_ASAP7_75t_R   35.9
  BUFx4_ASAP7_75t_R   37.7
}

# No crossing register is delayed beyond crossing_window after core_clk's
# earliest register, which keeps it within the 60 ps of skew with room for
# routing: from this estimate to the routed layout, core_clk's earliest
# registers came 12 ps earlier and the delayed crossing registers 4 ps
# earlier. One that lies less than crossing_slack before its floor stays.
set crossing_window 46
set crossing_slack  4

# Nominal delay of a ladder cell, and the cell nearest a wanted delay within
# a bound
proc ladder_delay {cell} {
  if {[dict exists $::delay_ladder $cell]} {
    return [dict get $::delay_ladder $cell]
  }
  return ""
}

proc ladder_pick {want bound} {
  set pick ""
  dict for {cell delay} $::delay_ladder {
    if {$delay > $bound} {
      break
    }
    set pick $cell
    if {$delay >= $want} {
      break
    }
  }
  return $pick
}

proc trim_crossing_clocks {root_net} {
  set block [ord::get_db_block]
  set crossing [find_crossing_registers $root_net]
  set port_names {}
  foreach register [find_port_registers $root_net] {
    dict set port_names [plain_name [[lindex $register 0] getName]] 1
  }

  set earliest [lindex [clock_spread core_clk] 1 0]
  set ceiling [expr {$earliest + $::crossing_window}]
  for {set pass 0} {$pass <= $::crossing_passes} {incr pass} {
    estimate_parasitics -placement
    set core_mean [mean_clock_arrival core_clk slow]
    set floors {}
    foreach clock [lsort -unique [concat {*}[dict values $crossing]]] {
      dict set floors $clock [expr {[mean_clock_arrival $clock slow] - $::crossing_reach}]
    }

    # Need and room of every crossing register, from its own partners
    set partner_times {}
    set needs {}
    set rooms {}
    set early {}
    set held 0
    set held_names {}
    set setters {}
    set worst 0.0
    set worst_name ""
    dict for {name divided} $crossing {
      set floor [crossing_floor $name $divided $floors partner_times]
      dict set setters $name $::floor_partner
      set top $ceiling
      if {[dict exists $port_names $name]} {
        set floor [expr {min($floor, $core_mean + $::port_room)}]
        set top [expr {$core_mean + $::port_room}]
      }
      set value [arrival_at [sta::find_pin $name/CLK] core_clk slow]
      if {$value eq ""} {
        continue
      }
      dict set needs $name [expr {$floor - $value}]
      dict set rooms $name [expr {$top - $value}]
      if {$floor - $value <= $::crossing_slack} {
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

    # A delay cell that drives crossing registers alone moves up or down the
    # ladder, by the least need of its early loads or the least room of all
    set swapped 0
    set late 0
    foreach inst [$block getInsts] {
      set cell [[$inst getMaster] getName]
      if {![string match crossing_clock_delay* [$inst getName]] || [ladder_delay $cell] eq ""} {
        continue
      }
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set need -1e9
      set room 1e9
      set others 0
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [plain_name [[$iterm getInst] getName]]
        if {![dict exists $needs $name]} {
          incr others
          continue
        }
        set need [expr {max($need, [dict get $needs $name])}]
        set room [expr {min($room, [dict get $rooms $name])}]
      }
      if {$others || $room == 1e9} {
        continue
      }
      set now [ladder_delay $cell]
      if {$room < 0} {
        set choice [ladder_pick -1 [expr {$now + $room}]]
        incr late
      } elseif {$need > $::crossing_slack} {
        set choice [ladder_pick [expr {$now + $need}] [expr {$now + $room}]]
      } else {
        continue
      }
      if {$choice ne "" && $choice ne $cell} {
        replace_cell [$inst getName] $choice
        incr swapped
        set net [[$output getNet] getName]
        if {[dict exists $early $net]} {
          dict unset early $net
        }
      }
    }

    # Early registers behind other cells get a delay cell of their own
    set count 0
    set buffers 0
    dict for {net members} $early {
      incr count [llength $members]
      set need 0.0
      set room 1e9
      set kept {}
      foreach member $members {
        set name [plain_name [[lindex $member 0] getName]]
        set need [expr {max($need, [dict get $needs $name])}]
        set room [expr {min($room, [dict get $rooms $name])}]
      }
      set cell [ladder_pick $need $room]
      if {$cell eq "" || [ladder_delay $cell] > $room} {
        incr held [llength $members]
        foreach member $members {
          set name [plain_name [[lindex $member 0] getName]]
          lappend held_names [list [dict get $needs $name] $name [dict get $setters $name]]
        }
        continue
      }
      incr buffers [delay_clock_pins $members crossing_clock_delay $cell]
    }
    puts [format "crossing clocks pass %d: %d core_clk registers, %d early, worst %.1f ps at %s, ceiling %.1f ps, %d held, %d delay cells swapped (%d late), %d added" \
      $pass [dict size $crossing] $count $worst $worst_name $ceiling $held $swapped $late $buffers]
    if {$pass == $::crossing_passes || (!$buffers && !$swapped)} {
      break
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $held_names] 0 9] {
    lassign $item need name setter
    puts [format "crossing clocks: %s held %.1f ps short of its floor, set by %s" $name $need $setter]
  }
  report_clock_spread core_clk
}

# Mean, earliest and latest register of a clock at the slow corner, from the
# placement's estimate
proc clock_spread {clock} {
  estimate_parasitics -placement
  set dividers [lmap name [dict keys $::divider_names] { plain_name $name }]
  set values {}
  set low {1e9 ""}
  set high {-1e9 ""}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]] || [get_full_name $cell] in $dividers} {
      continue
    }
    set value [arrival_at $pin $clock slow]
    if {$value eq ""} {
      continue
    }
    lappend values $value
    if {$value < [lindex $low 0]} {
      set low [list $value [get_full_name $cell]]
    }
    if {$value > [lindex $high 0]} {
      set high [list $value [get_full_name $cell]]
    }
  }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [llength $values]
}

proc report_clock_spread {clock} {
  lassign [clock_spread $clock] mean low high count
  puts [format "clock spread %s: %d registers, mean %.1f ps, earliest %.1f (%s), latest %.1f (%s), spread %.1f ps" \
    $clock $count $mean {*}$low {*}$high [expr {[lindex $high 0] - [lindex $low 0]}]]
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
# their own trims. A band of 10 ps raised core_clk's mean by 3.5 ps, which
# div_sync's budget, counted from that mean, paid in setup (run 21: -0.5 ps
# in sign-off); the routed clock trim moves the leaves that routing leaves
# early instead.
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
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $skip [plain_name [$inst getName]]]} {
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

# ----------------------------------------------------------------------------
# Crossing partners
# ----------------------------------------------------------------------------

# In runs 11 to 16, the ingress port registers that meet the cfg_clk reset
# synchronizer's output were lifted by the crossing trims towards cfg_clk's
# mean, 80 ps after core_clk's, and routing left five of them 36 to 42 ps
# after core_clk's mean, beyond sign-off's port band of 33.3 ps. Port
# registers now keep within port_room, and the divided-clock registers at the
# far end of their crossing paths come partner_lead ahead of their own
# clock's mean instead, onto a net higher up their own branch, behind the
# same gates. Sign-off's port band is 5% of a
# register's own period, 66.7 ps on cfg_clk and 133.3 ps on xlat_clk, and
# cfg_clk's registers span 18 ps at the slow corner, so a partner that is a
# port register itself, or one of its domain's earliest, stays within both
# bands and the 60 ps of skew. The port trims leave the partners there.
set partner_lead    35
set partner_band    12
set pulled_partners {}

# A partner is its own clock's register too, and its domain's skew counts
# from it. Where scan stitching made a broadcast register a chain end, its
# partners were the xlat_clk response registers: pulled to 399 ps and moved
# a further 21 ps early by routing, they lay 62.6 ps before the latest
# xlat_clk register. A partner therefore stays within partner_spread of its
# clock's latest register, which leaves room for that drift.
set partner_spread  40

proc pull_crossing_partners {root_net} {
  set block [ord::get_db_block]
  set crossing [find_crossing_registers $root_net]
  set port_names {}
  foreach register [find_port_registers $root_net] {
    dict set port_names [plain_name [[lindex $register 0] getName]] 1
  }
  set counts {}
  set clock_of {}
  dict for {name partners} $::crossing_partners {
    if {![dict exists $port_names $name]} {
      continue
    }
    foreach entry [lsort -unique $partners] {
      lassign $entry partner clock direction
      dict incr counts $partner
      dict set clock_of $partner $clock
    }
  }

  estimate_parasitics -placement
  set means {}
  set floors {}
  set pulled {}
  dict for {partner count} $counts {
    set clock [dict get $clock_of $partner]
    set inst [$block findInst $partner]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $::divider_names [$inst getName]]} {
      puts "crossing partners: $partner ($count registers) left as it is"
      continue
    }
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $means $clock]} {
      lassign [clock_spread $clock] mean low high
      dict set means $clock $mean
      dict set floors $clock [expr {[lindex $high 0] - $::partner_spread}]
    }
    set target [expr {max([dict get $means $clock] - $::partner_lead, [dict get $floors $clock])}]
    set before [arrival_at [sta::find_pin $partner/CLK] $clock slow]
    if {$before eq "" || $before - $target < $::partner_band} {
      continue
    }

    # Up the branch through buffers only, so that no gate is passed
    set net [$clock_pin getNet]
    set choice ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set time [arrival_at [sta::find_pin [[$driver getInst] getName]/A] $clock slow]
      if {$time eq ""} {
        break
      }
      set choice [list [$input getNet] $time]
      set net [$input getNet]
      if {$time <= $target + $::partner_band / 2} {
        break
      }
    }
    if {$choice eq ""} {
      puts "crossing partners: $partner ($count registers) has no buffer above it"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $choice 0]
    dict set ::pulled_partners $partner 1
    lappend pulled [list $partner $clock $count $before $target $inst $clock_pin]
  }

  # Those that came out well before their target, or before their clock's
  # floor, get a delay buffer
  estimate_parasitics -placement
  set delayed 0
  foreach entry $pulled {
    lassign $entry partner clock count before target inst clock_pin
    set after [arrival_at [sta::find_pin $partner/CLK] $clock slow]
    if {$after ne "" && ($after < $target - $::partner_band || $after < [dict get $floors $clock])} {
      incr delayed [delay_clock_pins [list [list $inst $clock_pin]] partner_clock_delay]
    }
  }
  if {$delayed} {
    estimate_parasitics -placement
  }
  foreach entry $pulled {
    lassign $entry partner clock count before target
    set after [arrival_at [sta::find_pin $partner/CLK] $clock slow]
    puts [format "crossing partners: %s (%s, %d registers) from %.1f to %s ps, target %.1f" \
      $partner $clock $count $before $after $target]
  }
  puts "crossing partners: [llength $pulled] registers pulled ahead, $delayed delay buffers"
}
