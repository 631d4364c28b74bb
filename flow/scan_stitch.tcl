# ============================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A flop's root is the clock gate nearest the source on its clock path, or the
# mux or port that feeds the path when no gate lies on it. Buffers and
# inverters are passed through.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  if {[dict exists $::root_of $net]} {
    return [dict get $::root_of $net]
  }
  set start $net
  set gate  ""
  set root  ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set root [$net getName]
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set gate  [$inst getName]
      set input [$inst findITerm CLK]
    } else {
      set root [$inst getName]
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set root [$inst getName]
      break
    }
  }
  if {$gate ne ""} {
    set root $gate
  }
  dict set ::root_of $start $root
  return $root
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Position along a Hilbert curve over a 2^16 grid of the die
proc hilbert_index {x y} {
  set n 65536
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

set die   [$block getDieArea]
set scale [expr {65535.0 / max([$die dx], [$die dy])}]
proc curve_position {x y} {
  hilbert_index [expr {int($x * $::scale)}] [expr {int($y * $::scale)}]
}

set root_of {}
set flops   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend members $root [list [curve_position $x $y] $inst $x $y]
}

# Roots in curve order of their centroids, flops in curve order inside each
set ranked {}
dict for {root list} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $list {
    set sum_x [expr {$sum_x + [lindex $item 2]}]
    set sum_y [expr {$sum_y + [lindex $item 3]}]
  }
  set count [llength $list]
  lappend ranked [list [curve_position [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $root]
}
set order {}
foreach item [lsort -integer -index 0 $ranked] {
  set root [lindex $item 1]
  foreach flop [lsort -integer -index 0 [dict get $members $root]] {
    lappend order [list [lindex $flop 1] $root]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# A chain may not end on a synchronizer stage, nor on a flop whose output
# reaches a port, directly or through the port's buffers and inverters.
proc drives_port {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        if {[drives_port [$pin getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc unfit_end {inst} {
  if {[regexp -nocase {sync} [$inst getName]]} {
    return 1
  }
  drives_port [output_net $inst] 4
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_[lindex $vt_tags 0]]
set out_master    [$db findMaster BUFx2_ASAP7_75t_[lindex $vt_tags 0]]
set out_buffers   {}
set total   [llength $order]
set report  [open $results/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\troot"
set lockups 0
set summary {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set links [lrange $order $first $last]
  for {set k [expr {[llength $links] - 1}]} {$k > 0 && [unfit_end [lindex $links end 0]]} {incr k -1} {
    set links [linsert [lrange $links 0 end-1] end-1 [lindex $links end]]
  }

  set from_net  [port_net "scan_in\[$chain\]"]
  set from_root ""
  set previous  ""
  set chain_lockups 0
  set position 0
  foreach link $links {
    lassign $link inst root
    if {$previous ne "" && $root ne $from_root} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm D] connect $from_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set from_net $latch_net
      incr chain_lockups
    }
    [$inst findITerm SI] connect $from_net
    puts $report "$chain\t$position\t[$inst getName]\t$root"
    set from_net  [output_net $inst]
    set from_root $root
    set previous  $inst
    incr position
  }

  # The scan output leaves its tie cell for a buffer of its own at the port.
  # Repair would otherwise be free to merge the flop's functional output
  # buffer away and leave one net on two ports. The buffer stands at the pin,
  # so the long wire from the last flop lies on a net that repair may buffer.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  set box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  lappend out_buffers "scan_out_buffer_$chain"
  incr lockups $chain_lockups
  lappend summary [format "chain %2d: %5d flops, %d lockup latches" $chain $position $chain_lockups]
}
close $report

global_connect
set_dont_touch [get_cells $out_buffers]
foreach line $summary {
  puts "scan: $line"
}
puts "scan: $total flops on $chain_count chains, $lockups lockup latches, [dict size $members] clock roots"
