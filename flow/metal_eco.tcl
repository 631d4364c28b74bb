# ============================================================================
# metal_eco.tcl
# Metal-only ECO on the final database with fill
# ============================================================================

# The edit list holds one edit a line, after # a comment: "net NAME" creates
# a net, "connect CELL PIN NET" moves the pin onto NET, off any net it was on,
# and "disconnect CELL PIN" takes it off. Names are the database's, escapes kept.
# "scan MUX PIN FLOP" changes nothing: it names a scan multiplexer built of
# spares, whose PIN takes the chain and whose output drives the flop's D, for
# the chain trace.

source $::env(FLOW_DIR)/setup.tcl

set start $::env(METAL_START)
load_stage 7_final $start
read_spef $start/views/$design.spef
report_stage_timing 8_metal_start

set block [ord::get_db_block]

# Every cell as it stands at the start, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set edit_file $::env(METAL_EDITS)
set file [open $edit_file]
set lines [split [read $file] \n]
close $file

proc refuse {line message} {
  error "metal_eco: $::edit_file line $line: $message"
}

proc find_pin {line cell pin} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    refuse $line "no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse $line "cell $cell has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $line "$cell/$pin is a supply pin"
  }
  return $iterm
}

# Names are split on blanks alone, since a Tcl list would take the
# backslashes of escaped names as escapes.
set edits {}
set new_nets {}
set scan_muxes {}
set number 0
foreach text $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
  if {![llength $words]} {
    continue
  }
  set fields [lrange $words 1 end]
  switch -- [lindex $words 0] {
    net {
      if {[llength $fields] != 1} {
        refuse $number "net takes one name"
      }
      set name [lindex $fields 0]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        refuse $number "net $name exists"
      }
      lappend new_nets $name
    }
    connect {
      if {[llength $fields] != 3} {
        refuse $number "connect takes a cell, a pin and a net"
      }
      lassign $fields cell pin name
      find_pin $number $cell $pin
      set net [$block findNet $name]
      if {$net eq "NULL" && $name ni $new_nets} {
        refuse $number "no net $name"
      }
      if {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [$net isSpecial])} {
        refuse $number "$name is a supply net"
      }
    }
    disconnect {
      if {[llength $fields] != 2} {
        refuse $number "disconnect takes a cell and a pin"
      }
      find_pin $number {*}$fields
    }
    scan {
      if {[llength $fields] != 3} {
        refuse $number "scan takes a multiplexer, its chain pin and a flop"
      }
      lassign $fields mux pin flop
      find_pin $number $mux $pin
      find_pin $number $flop D
      lappend scan_muxes [list $number {*}$fields]
      continue
    }
    default {
      refuse $number "'[lindex $words 0]' is not a metal-only edit: only net, connect and disconnect are taken"
    }
  }
  lappend edits [list $number {*}$words]
}
if {![llength $edits]} {
  error "metal_eco: $edit_file holds no edit"
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Spares and their tie nets are dont_touch, which bars every change of
# their connections. The mark is lifted for each move and then restored.
proc move_pin {line iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old eq $net} {
    refuse $line "[$inst getName]/[[$iterm getMTerm] getName] is already there"
  }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

global_route -start_incremental

set touched [dict create]
set opened {}
foreach edit $edits {
  set fields [lassign $edit line keyword]
  switch -- $keyword {
    net {
      odb::dbNet_create $block [lindex $fields 0]
    }
    connect {
      lassign $fields cell pin name
      move_pin $line [find_pin $line $cell $pin] [$block findNet $name]
    }
    disconnect {
      set iterm [find_pin $line {*}$fields]
      if {[$iterm getNet] eq "NULL"} {
        refuse $line "[join $fields /] is not connected"
      }
      move_pin $line $iterm NULL
      lappend opened [list $line $iterm]
    }
  }
  puts "metal_eco: [join [lrange $edit 1 end] { }]"
}

# ----------------------------------------------------------------------------
# Connection checks
# ----------------------------------------------------------------------------

foreach item $opened {
  lassign $item line iterm
  if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
    refuse $line "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open; tie it instead"
  }
}

# A declared scan multiplexer takes the chain on its pin and drives the
# flop's D alone
foreach item $scan_muxes {
  lassign $item line mux pin flop
  if {[[find_pin $line $mux $pin] getNet] eq "NULL"} {
    refuse $line "$mux/$pin takes no chain"
  }
  set output NULL
  foreach iterm [[$block findInst $mux] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set d_net [[find_pin $line $flop D] getNet]
  if {$output eq "NULL" || $output ne $d_net || [llength [$output getITerms]] != 2} {
    refuse $line "$mux does not drive $flop/D alone"
  }
}

foreach name $new_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    error "metal_eco: net $name has $drivers drivers"
  }
  if {$drivers == 0 && $loads > 0} {
    error "metal_eco: net $name has no driver"
  }
  if {$drivers + $loads == 0} {
    error "metal_eco: net $name joins no pin"
  }
}

set names [lsort [dict keys $touched]]

# Spares that the edits wire in, with their masters, and the scan
# multiplexers, for the spare and scan checks
set used [dict create]
foreach edit $edits {
  set cell [lindex $edit 2]
  if {[lindex $edit 1] in {connect disconnect} && [string match spare_* $cell]} {
    dict set used $cell [[[$block findInst $cell] getMaster] getName]
  }
}
set file [open $results/reports/8_metal.spares w]
dict for {cell master} $used {
  puts $file "$cell $master"
}
close $file
set file [open $results/reports/8_metal.scan w]
foreach item $scan_muxes {
  puts $file [join [lrange $item 1 end] " "]
}
close $file
puts "metal_eco: [llength $edits] edits, [llength $new_nets] new nets, [llength $names] nets touched"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Routed length of a net, and of every signal net, in um
proc wire_um {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$::block getDbUnitsPerMicron])}
}
proc all_wire_um {} {
  set total 0.0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set total [expr {$total + [wire_um $net]}]
    }
  }
  return $total
}
set length_before [dict create]
foreach name $names {
  dict set length_before $name [wire_um [$block findNet $name]]
}
set total_before [all_wire_um]

# Every touched net loses its wires and is routed anew. Other nets keep
# theirs, which the router moves only where a touched net needs the room.
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The kit has no antenna rules, so routing adds no diode. The comparison of
# base layers below fails the stage if routing adds any cell.
set drc_report $results/reports/8_metal.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $drc_report
set antennas [check_antennas]

set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "metal_eco: $markers routing violations, $antennas antenna violations"

set file [open $results/reports/8_metal.nets w]
puts $file [format "%-32s %10s %10s" net before_um after_um]
set touched_before 0.0
set touched_after 0.0
foreach name $names {
  set after [wire_um [$block findNet $name]]
  puts $file [format "%-32s %10.2f %10.2f" $name [dict get $length_before $name] $after]
  set touched_before [expr {$touched_before + [dict get $length_before $name]}]
  set touched_after [expr {$touched_after + $after}]
}
close $file
set total_after [all_wire_um]
puts [format "metal_eco: touched nets %.2f um before, %.2f um after; all signal nets %+.2f um" \
  $touched_before $touched_after [expr {$total_after - $total_before}]]

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

set faults 0
set compared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    puts "metal_eco: cell $name was added"
    incr faults
    continue
  }
  if {$now ne [dict get $start_cells $name]} {
    puts "metal_eco: cell $name is [join $now { }], was [join [dict get $start_cells $name] { }]"
    incr faults
  }
  dict unset start_cells $name
  incr compared
}
foreach name [dict keys $start_cells] {
  puts "metal_eco: cell $name was removed"
  incr faults
}
if {$faults} {
  error "metal_eco: $faults cells differ from the start, so the change is not metal-only"
}
puts "metal_eco: $compared cells compared, each with the start's master, place and orientation"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The metal release's own views beside those of its start
set views $results/views_metal
file mkdir $views
save_stage 8_metal
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $views/$design.spef
read_spef $views/$design.spef
report_stage_timing 8_metal

# Worst setup and hold through each spare in use, at both corners of both
# modes: through its outputs, and into the data pin of a flop
set file [open $results/reports/8_metal.paths.rpt w]
puts $file [format "%-28s %-4s %-11s %-5s %9s  %s" cell pin scene check slack_ps endpoint]
dict for {cell master} $used {
  set inst [$block findInst $cell]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || !([$iterm isOutputSignal] || $pin eq "D")} {
      continue
    }
    foreach scene {slow fast shift_slow shift_fast} {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $cell/$pin]]
        if {![llength $paths]} {
          puts $file [format "%-28s %-4s %-11s %-5s %9s  %s" $cell $pin $scene $check - "no path"]
          continue
        }
        set path [lindex $paths 0]
        puts $file [format "%-28s %-4s %-11s %-5s %9.1f  %s" $cell $pin $scene $check \
          [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
close $file

report_clock_latency -digits 1 > $results/reports/8_metal.latency.rpt
report_clock_skew -digits 1 >> $results/reports/8_metal.latency.rpt
