# ============================================================================
# spares.tcl
# Spare-cell islands on the repaired routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Routed and repaired database, before fill
load_stage 6_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 6_4_spares_start

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Island lattice
# ----------------------------------------------------------------------------

# Columns are the gaps between the macros of the top row: pin channels of a
# slice's two ways (even columns) and the channels between slices (odd).
# Rows are nine, evenly spaced 15 um inside the core's bottom and top.
# Islands take every lattice point whose column and row are both even or
# both odd, which gives a 7 x 5 grid with a 6 x 4 grid set between.
set core [$block getCoreArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set top_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > $core_mid_y && [$box yMax] > [$core yMax] - 2 * $dbu} {
      lappend top_macros [list [$box xMin] [$box xMax]]
    }
  }
}
set top_macros [lsort -integer -index 0 $top_macros]
set columns {}
foreach left [lrange $top_macros 0 end-1] right [lrange $top_macros 1 end] {
  lappend columns [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
if {[llength $columns] != 13} {
  error "spares: [llength $columns] gaps in the top macro row, 13 expected"
}

set edge_offset [expr {15 * $dbu}]
set row_count 9
set row_step [expr {([$core yMax] - [$core yMin] - 2 * $edge_offset) / double($row_count - 1)}]
set lattice_rows {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend lattice_rows [expr {round([$core yMin] + $edge_offset + $row * $row_step)}]
}

set islands {}
set column 0
foreach x $columns {
  set row 0
  foreach y $lattice_rows {
    if {($column + $row) % 2 == 0} {
      lappend islands [list [format spare_c%02dr%02d $column $row] $x $y]
    }
    incr row
  }
  incr column
}
puts "spares: [llength $islands] islands"

# ----------------------------------------------------------------------------
# Island content
# ----------------------------------------------------------------------------

# Function, master and flavour of each spare. The fast flavour is offered
# for the gates that a fix on a near-critical path would take first.
set island_cells {
  inv   INVx1        L
  inv   INVx1        SL
  inv   INVx2        L
  buf   BUFx4        L
  nand2 NAND2x1      L
  nand2 NAND2x1      SL
  nor2  NOR2x1       L
  nor2  NOR2x1       SL
  and2  AND2x2       L
  ao21  AO21x1       L
  oa21  OA21x2       L
  aoi21 AOI21x1      SL
  oai21 OAI21x1      L
  ao32  AO32x1       L
  xor2  XOR2x2       L
  xnor2 XNOR2x2      L
  dff   DFFHQNx1     L
  dffr  DFFASRHQNx1  L
}
set low_ties  4
set high_ties 1
set high_pins {RESETN SETN}

proc create_cell {name master} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  if {$inst eq "NULL"} {
    error "spares: cell $name exists"
  }
  return $inst
}

# Each island's cells start in a block of six columns around its lattice
# point, tie cells spread among the spares, and are then legalized into the
# nearest free sites.
set added {}
set spares {}
set ties {}
foreach island $islands {
  lassign $island name x y
  set members {}
  set count [dict create]
  foreach {function master flavour} $island_cells {
    set index [expr {[dict exists $count $function] ? [dict get $count $function] : 0}]
    dict set count $function [expr {$index + 1}]
    set inst [create_cell ${name}_${function}_$index ${master}_ASAP7_75t_$flavour]
    lappend members $inst
    lappend spares $inst
  }
  for {set index 0} {$index < $low_ties} {incr index} {
    set inst [create_cell ${name}_tielo_$index TIELOx1_ASAP7_75t_L]
    set members [linsert $members [expr {$index * 6}] $inst]
    lappend ties $inst
  }
  for {set index 0} {$index < $high_ties} {incr index} {
    set inst [create_cell ${name}_tiehi_$index TIEHIx1_ASAP7_75t_L]
    set members [linsert $members end-1 $inst]
    lappend ties $inst
  }
  set position 0
  foreach inst $members {
    set column [expr {$position % 6 - 3}]
    set line   [expr {$position / 6 - 2}]
    $inst setLocation [expr {$x + $column * 540}] [expr {$y + $line * 270}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    incr position
  }
}
puts "spares: [llength $spares] spare cells, [llength $ties] tie cells"
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Flop sites
# ----------------------------------------------------------------------------

# The flops carry M2 and V1 obstructions. Placed under a routed M2 wire they
# short with it, and the router then moves that wire: in the first trial it
# moved three clock leaf nets and shifted register arrivals. Each spare flop
# therefore takes the free site nearest its lattice point where no routed
# M2 wire or V1/V2 via meets its obstructions, and is placed ahead of the
# other cells.
set search_x [expr {10 * $dbu}]
set search_y [expr {16 * $dbu}]
set spacing  20

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![dict exists $new_names [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc m2_obstructions {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M2 V1}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Routed M2 segments and the vias that reach M2, by island, in one pass
# over the nets. Bins of 10 um find the islands near a wire.
set bin [expr {10 * $dbu}]
set near [dict create]
foreach island $islands {
  lassign $island name x y
  for {set bx [expr {($x - $search_x - 2 * $dbu) / $bin}]} {$bx <= ($x + $search_x + 2 * $dbu) / $bin} {incr bx} {
    for {set by [expr {($y - $search_y - 2 * $dbu) / $bin}]} {$by <= ($y + $search_y + 2 * $dbu) / $bin} {incr by} {
      dict lappend near $bx,$by $name
    }
  }
}
set island_wires [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set names {}
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      if {[dict exists $near $bx,$by]} {
        lappend names {*}[dict get $near $bx,$by]
      }
    }
  }
  if {![llength $names]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach name [lsort -unique $names] {
      dict lappend island_wires $name $rect
    }
  }
}

proc site_free {row_y x width} {
  if {![dict exists $::occupied $row_y]} {
    return 1
  }
  foreach span [dict get $::occupied $row_y] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      return 0
    }
  }
  return 1
}

proc clear_of_wires {obstructions x y orient height wires} {
  foreach box $obstructions {
    lassign $box bx0 by0 bx1 by1
    if {$orient eq "R0"} {
      set gy0 [expr {$y + $by0}]
      set gy1 [expr {$y + $by1}]
    } else {
      set gy0 [expr {$y + $height - $by1}]
      set gy1 [expr {$y + $height - $by0}]
    }
    set gx0 [expr {$x + $bx0 - $::spacing}]
    set gx1 [expr {$x + $bx1 + $::spacing}]
    foreach wire $wires {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 < $gx1 && $wx1 > $gx0 && $wy0 < $gy1 && $wy1 > $gy0} {
        return 0
      }
    }
  }
  return 1
}

set flops {}
foreach inst $spares {
  if {[regexp {_dffr?_\d+$} [$inst getName]]} {
    lappend flops $inst
  }
}
set flop_moves {}
foreach inst $flops {
  regexp {^(spare_c\d+r\d+)_} [$inst getName] -> island
  lassign [lindex $islands [lsearch -index 0 $islands $island]] name cx cy
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set obstructions [m2_obstructions $master]
  set wires [expr {[dict exists $island_wires $island] ? [dict get $island_wires $island] : {}}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $cy) > $search_y || [$box xMax] < $cx - $search_x || [$box xMin] > $cx + $search_x} {
      continue
    }
    set step [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $cx - $search_x)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $step - 1) / $step) * $step}]
    for {set x $first} {$x + $width <= min([$box xMax], $cx + $search_x)} {incr x $step} {
      lappend candidates [list [expr {hypot($x + $width / 2 - $cx, $row_y + $height / 2 - $cy)}] $x $row_y [$row getOrient]]
    }
  }
  set placed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x row_y orient
    if {[site_free $row_y $x $width] && [clear_of_wires $obstructions $x $row_y $orient $height $wires]} {
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      dict lappend occupied $row_y [list $x [expr {$x + $width}]]
      lappend flop_moves $distance
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spares: no site clear of M2 wires for [$inst getName]"
  }
}
puts [format "spares: %d flops on sites clear of M2 wires, up to %.1f um from their lattice point" \
  [llength $flops] [expr {[tcl::mathfunc::max {*}$flop_moves] / $dbu}]]

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Base cells and the spare flops are locked while the other new cells take
# free sites, then get their own status back
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [concat $statuses $flops] {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Tie-off
# ----------------------------------------------------------------------------

# Each input takes the nearest tie cell of its own island: the reset-form
# flop's set and reset the high one, every other input a low one. Outputs
# stay open and flops take no clock.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set low_ties_of  [dict create]
set high_ties_of [dict create]
foreach tie $ties {
  regexp {^(spare_c\d+r\d+)_tie(lo|hi)_} [$tie getName] -> island level
  dict lappend [expr {$level eq "lo" ? "low_ties_of" : "high_ties_of"}] $island $tie
}

set tie_nets [dict create]
proc tie_net {tie} {
  if {![dict exists $::tie_nets $tie]} {
    regexp {^(spare_c\d+r\d+)_tie(lo|hi)_(\d+)$} [$tie getName] -> island level index
    set net [odb::dbNet_create $::block ${island}_${level}_$index]
    [$tie findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
    dict set ::tie_nets $tie $net
  }
  return [dict get $::tie_nets $tie]
}

# The spares of an island, in order of place, are split into runs of about
# equal low-tie pin count, one run a low tie cell in the same order.
proc place_order {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

foreach island [dict keys $low_ties_of] {
  set members [lsearch -all -inline -glob [lmap inst $spares { $inst getName }] ${island}_*]
  set members [lsort -command place_order [lmap name $members { $block findInst $name }]]
  set low  [lsort -command place_order [dict get $low_ties_of $island]]
  set high [dict get $high_ties_of $island]
  set low_pins 0
  foreach inst $members {
    foreach iterm [input_pins $inst] {
      if {[[$iterm getMTerm] getName] ni $high_pins} {
        incr low_pins
      }
    }
  }
  set share [expr {double($low_pins) / [llength $low]}]
  set done 0
  foreach inst $members {
    set run [expr {min([llength $low] - 1, int($done / $share))}]
    foreach iterm [input_pins $inst] {
      if {[[$iterm getMTerm] getName] in $high_pins} {
        $iterm connect [tie_net [nearest $inst $high]]
      } else {
        $iterm connect [tie_net [lindex $low $run]]
        incr done
      }
    }
  }
}
global_connect

# Repair and later ECOs leave spares and their ties alone
foreach inst $added {
  $inst setDoNotTouch 1
}
dict for {tie net} $tie_nets {
  $net setDoNotTouch 1
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set file [open $results/reports/6_4_spares.nets w]
puts $file [join [lsort [lmap net [dict values $tie_nets] { $net getName }]] \n]
close $file

set file [open $results/reports/6_4_spares.cells w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

set moved 0
foreach inst $added {
  regexp {^(spare_c\d+r\d+)_} [$inst getName] -> island
  lassign [lindex $islands [lsearch -index 0 $islands $island]] name x y
  lassign [centre $inst] cx cy
  set moved [expr {max($moved, hypot($cx - $x, $cy - $y))}]
}
puts [format "spares: cells lie up to %.1f um from their lattice point" [expr {$moved / $dbu}]]
puts "spares: [dict size $tie_nets] tie nets"

save_stage 6_4_spares
report_stage_timing 6_4_spares
