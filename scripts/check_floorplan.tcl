# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a floorplan or placed DEF
# ============================================================================

# Targets of the architecture plan, section 8, and of the design review
set utilization_target 0.63
set utilization_band   0.01
set aspect_target      1.6
set aspect_band        0.02
set halo_um            1.0
set channel_um         4.5
set chain_count        16
set top_signal_layer   M7
set pin_sides {
  left   {ing_*}
  right  {copy_*}
  top    {xlat_* axi_* core_clk div_sync *_rst_n}
  bottom {scan_* test_mode}
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc result {name ok figure} {
  puts [format "%-12s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set core_area [expr {$core_w * $core_h}]
set aspect [expr {$core_w / $core_h}]
result aspect [expr {abs($aspect - $aspect_target) <= $aspect_band}] \
  [format "%.3f (core %.2f x %.2f um)" $aspect $core_w $core_h]

# Every flop counts at its scan twin's area, as the flops of a floorplan
# before the swap would; taps, fill and the flow's buffers are left out, so a
# placed DEF reads the synthesized utilization.
set scan [[$block getDataBase] findMaster SDFHx1_ASAP7_75t_[lindex $::env(VT_TAGS) 0]]
set scan_area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [regexp {^(clkbuf|clkload|rebuffer|hold|load_slew|clock_pad|split|wire|max_length|place)} [$inst getName]]} {
    continue
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set cell_area [expr {$cell_area + max($area, $scan_area)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "%.4f (cells %.0f um2 at scan area, macros %.0f um2)" $utilization $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros: rows, orientation, channels
# ----------------------------------------------------------------------------

set ways {}
set headers {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {slice[^0-9]*([0-9]+)} $name -> slice] && [regexp {way[^0-9]*([0-9]+)} $name -> way]} {
    dict set ways $slice $way $inst
  } elseif {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend headers $inst
  }
}
result macro_count [expr {[dict size $ways] == 16 && [llength $headers] == 3}] \
  "[dict size $ways] cache pairs, [llength $headers] header macros"

set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bad {}
dict for {slice pair} $ways {
  if {![dict exists $pair 0] || ![dict exists $pair 1]} {
    lappend bad "slice $slice lacks a way"
    continue
  }
  set west [dict get $pair 0]
  set east [dict get $pair 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend bad "slice $slice oriented [$west getOrient]/[$east getOrient]"
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {$channel < $channel_um || [$west_box yMin] != [$east_box yMin]} {
    lappend bad [format "slice %d channel %.2f um" $slice $channel]
  }
  if {($slice < 8) != ([$west_box yMin] + [$west_box yMax] > 2 * $centre_y)} {
    lappend bad "slice $slice in the wrong half"
  }
  # Edge rows touch the core's top or bottom. Pairs moved to the centre band
  # stand at its west or east end, within one power strap pitch of the core
  # edge, as the pin edges keep to the strap grid.
  set near [expr {$dbu / 4}]
  set end_reach [expr {round(5.5 * $dbu)}]
  set against_edge [expr {abs([$core yMax] - [$west_box yMax]) < $near || abs([$west_box yMin] - [$core yMin]) < $near \
    || [$west_box xMin] - [$core xMin] < $end_reach || [$core xMax] - [$east_box xMax] < $end_reach}]
  if {!$against_edge} {
    lappend bad "slice $slice against no core edge"
  }
}
foreach inst $headers {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$box yMin] > $centre_y || [$box yMax] < $centre_y} {
    lappend bad "[$inst getName] turned or off the centre line"
  }
}
result macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "pairs MY/R0 with channels of at least $channel_um um, slices 0-7 north, header macros on the centre line"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row and no placed cell comes within the halo of a macro.
set halo [expr {round($halo_um * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $ux && [$r xMax] > $lx && [$r yMin] < $uy && [$r yMax] > $ly} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$c xMin] < [$box xMax] + $halo - 1 && [$c xMax] > [$box xMin] - $halo + 1 \
        && [$c yMin] < [$box yMax] + $halo - 1 && [$c yMax] > [$box yMin] - $halo + 1} {
      incr intruders
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders rows or cells inside the $halo_um um halos"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend misplaced "$name (no side or not placed)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set actual [expr {
    [$box xMin] <= [$die xMin] ? "left" :
    [$box xMax] >= [$die xMax] ? "right" :
    [$box yMax] >= [$die yMax] ? "top" :
    [$box yMin] <= [$die yMin] ? "bottom" : "inside"}]
  if {$actual ne $side} {
    lappend misplaced "$name on $actual"
  }
  incr counted
}
result pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $counted wrong: [join [lrange $misplaced 0 4] {, }]" : "$counted ports on their edges"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each scan input leads, through buffers, inverters and lockup latches, from
# scan flop to scan flop and ends on its scan output. Every scan flop is on
# exactly one chain, and no chain ends on a synchronizer.
proc next_hops {net} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend hops [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF|DLL|DHL)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend hops {*}[next_hops [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend hops [list port $bterm]
    }
  }
  return $hops
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chain_faults {}
set lengths {}
if {![dict size $flops]} {
  lappend chain_faults "no scan flops"
}
for {set chain 0} {$chain < $chain_count && [dict size $flops]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  for {set step 0} {$step <= [dict size $flops]} {incr step} {
    set hops [lsearch -all -inline -index 0 [next_hops $net] flop]
    set ports [lsearch -all -inline -index 0 [next_hops $net] port]
    if {[llength $hops] == 1} {
      set inst [lindex $hops 0 1]
      set name [$inst getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        lappend chain_faults "chain $chain revisits $name"
        break
      }
      dict set flops $name 1
      incr length
      set last $name
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain stops at $name"
        break
      }
    } elseif {[llength $hops] == 0 && [llength $ports]} {
      set end [[lindex $ports 0 1] getName]
      break
    } else {
      lappend chain_faults "chain $chain has [llength $hops] next flops after $length flops (at '$last')"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends on '$end'"
  }
  if {[regexp -nocase {sync} $last]} {
    lappend chain_faults "chain $chain ends on synchronizer $last"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
  lappend chain_faults "$unchained scan flops on no chain"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1 + [tcl::mathfunc::max 0 {*}$lengths] / 50} {
  lappend chain_faults "chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
result chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal wires of the DEF, if routed, and the layer settings of the flow.
# The NETS section is read as text: a routed net names the layer of each
# of its segments after ROUTED or NEW.
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set above 0
set in_nets 0
set net_above 0
set file [open $::env(DEF)]
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS [0-9]+} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s} $line]} {
    set net_above 0
  }
  if {!$net_above && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer_name]} {
    set layer [[$block getTech] findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr above
      set net_above 1
    }
  }
}
close $file
set settings_ok 1
set setup [open $::env(FLOW_DIR)/setup.tcl]
set text [read $setup]
close $setup
if {![regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $text]} {
  set settings_ok 0
}
result layers [expr {$above == 0 && $settings_ok}] \
  "$above signal nets above $top_signal_layer; flow settings [expr {$settings_ok ? {M2-M7} : {changed}}]"

if {$failures} {
  puts "check_floorplan: FAIL, $failures targets missed"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
