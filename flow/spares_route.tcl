# ============================================================================
# spares_route.tcl
# Detailed routing of the spare islands' tie nets
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_4_spares

# Only the tie nets are new and without wires. Every other net keeps its
# wires, which the router moves only where a tie net needs the room.
set file [open $results/reports/6_4_spares.nets]
set names [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "spares_route: $name is missing or already routed"
  }
}
puts "spares_route: [llength $names] tie nets to route"

# The router moves wires of other nets where a tie net needs the room, and
# wire type FIXED or dont_touch does not stop it. In the first trial it
# moved four clock nets, which shifted register arrivals and the port
# budgets' reference. Clock nets are therefore held as special wires of
# the same shapes while the tie nets are routed, and get their own wires
# back after.
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "spares_route: [llength $held] clock nets held"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $results/reports/6_5_spares_route.drc.rpt

foreach item $held {
  lassign $item net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
# A spare cell placed against a held clock wire can leave a marker that
# the router cannot mend while that wire is fixed: in the first layouts of
# release 1.6 the M2 pin of spare_c11r07_dffr_0 met clknet_leaf_4's wire
# (corner spacing and end of line). Those clock nets, free again, are routed
# once more with the markers, and the report is written anew.
set report $results/reports/6_5_spares_route.drc.rpt
set file [open $report]
set markers [read $file]
close $file
set marked {}
foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend marked $name
  }
}
if {[llength $marked]} {
  puts "spares_route: markers at clock nets [lsort -unique $marked], routed again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
}

check_antennas

# Wire length of the tie nets by layer
set lengths [dict create]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "spares_route: $name was not routed"
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
}
dict for {layer length} $lengths {
  puts [format "spares_route: tie nets %.1f um on %s" $length $layer]
}

save_stage 6_5_spares_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 6_5_spares_route
write_spef $results/6_5_spares_route.spef
