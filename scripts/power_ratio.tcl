# ============================================================================
# power_ratio.tcl
# Idle and full-load standard-cell power from two VCD windows
# ============================================================================

proc give_up {message} {
  puts "POWER ERROR: $message"
  puts "power_ratio: not measured"
  exit 2
}

foreach name {POWER_NETLIST POWER_TOP POWER_LIBS POWER_SDC POWER_SCOPE POWER_IDLE_VCD POWER_LOAD_VCD
              POWER_IDLE_NS POWER_LOAD_NS POWER_LIMIT_PCT POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set out_dir $::env(POWER_OUT)

foreach name {POWER_IDLE_VCD POWER_LOAD_VCD} {
  set vcd $::env($name)
  if {![file exists $vcd] || [file size $vcd] == 0} {
    give_up "no activity: $vcd is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  if {![file readable $lib]} {
    give_up "library $lib not found"
  }
  read_liberty $lib
}
if {![file readable $::env(POWER_NETLIST)]} {
  give_up "netlist $::env(POWER_NETLIST) not found"
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    give_up "parasitics $spef not found"
  }
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Clocks of each window
# ----------------------------------------------------------------------------

# The power tool takes a clock port's activity from its definition, not from
# the VCD, so a stopped clock would still be counted as running. The edges of
# each clock's source net are counted in the VCD itself instead.
proc clock_nets {} {
  # Periods of generated clocks are only known once they are updated
  sta::update_generated_clks
  set nets {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      give_up "clock [get_name $clock] has [llength $sources] sources"
    }
    set source [lindex $sources 0]
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      set net [get_full_name $source]
    } else {
      set net [get_full_name [get_nets -of_objects $source]]
    }
    set period [get_property $clock period]
    if {![string is double -strict $period] || $period <= 0} {
      give_up "clock [get_name $clock] has no period"
    }
    lappend nets [get_name $clock] $period $net
  }
  if {[llength $nets] == 0} {
    give_up "the constraints define no clock"
  }
  return $nets
}

set count_edges {
  BEGIN { split(names, list, " "); for (i in list) { wanted[list[i]] = 1 } }
  /^\$scope/ { scope[++depth] = $3; next }
  /^\$upscope/ { depth--; next }
  /^\$var/ && !body {
    path = scope[1]
    for (i = 2; i <= depth; i++) { path = path "/" scope[i] }
    name = $5
    sub(/^\\/, "", name)
    if (path == top && (name in wanted)) { code[$4] = name }
    next
  }
  /^\$enddefinitions/ { body = 1; next }
  body && /^[01xz]/ && (substr($0, 2) in code) { edges[code[substr($0, 2)]]++ }
  END { for (name in wanted) { print name, ((name in edges) ? edges[name] : "missing") } }
}

# Every clock must run at its own rate over the whole window, within 10%.
# Periods are in ps, the unit of the constraints.
proc check_clocks {name vcd window_ns} {
  global count_edges
  set names {}
  foreach {clock period net} [clock_nets] {
    lappend names [string trimleft $net "\\"]
  }
  if {[catch {exec awk -v top=$::env(POWER_SCOPE) -v names=[join $names " "] $count_edges $vcd} counts]} {
    give_up "the clock edges of the $name window can't be counted: $counts"
  }
  set counts [dict create {*}$counts]
  set stopped 0
  foreach {clock period net} [clock_nets] {
    set net [string trimleft $net "\\"]
    if {![dict exists $counts $net] || ![string is integer -strict [dict get $counts $net]]} {
      give_up "clock $clock (net $net) is not in the $name window's VCD"
    }
    set edges [dict get $counts $net]
    set expected [expr {2.0 * $window_ns * 1e3 / $period}]
    puts [format "clock %-10s %-8s %8d edges, %8.0f expected" $clock $name $edges $expected]
    if {$edges < 0.9 * $expected || $edges > 1.1 * $expected} {
      puts "POWER ERROR: clock $clock does not run at its rate in the $name window"
      set stopped 1
    }
  }
  return $stopped
}

foreach name {POWER_IDLE_NS POWER_LOAD_NS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
    give_up "$name is not a window length"
  }
}
set stopped [check_clocks idle $::env(POWER_IDLE_VCD) $::env(POWER_IDLE_NS)]
incr stopped [check_clocks load $::env(POWER_LOAD_VCD) $::env(POWER_LOAD_NS)]
if {$stopped} {
  puts "power_ratio: FAIL, a clock does not run in a window"
  exit 1
}

# ----------------------------------------------------------------------------
# Power of one window
# ----------------------------------------------------------------------------

package require json

# A pin that no VCD names takes the tool's default activity, so the share of
# annotated pins is held to the same 95% as the sign-off power check.
set minimum_annotated_pct 95.0

# Both windows dump the same nets, so the second VCD overwrites every
# activity that the first one set. The annotated counts are compared below.
proc window_power {name vcd} {
  global out_dir minimum_annotated_pct
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  report_activity_annotation > $out_dir/$name.annotation
  set file [open $out_dir/$name.annotation r]
  set annotation [read $file]
  close $file
  if {![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    give_up "the activity annotation of the $name window can't be read"
  }
  if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated]} {
    set annotated 0
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$annotated_pct < $minimum_annotated_pct} {
    give_up [format "only %.1f%% of the pins have activity from the %s window" $annotated_pct $name]
  }

  report_power -digits 5 > $out_dir/$name.rpt
  report_power -format json -digits 5 > $out_dir/$name.json
  set file [open $out_dir/$name.json r]
  set groups [json::json2dict [read $file]]
  close $file
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group total]} {
      give_up "the power report of the $name window has no $group row"
    }
  }
  set total [dict get $groups Total total]
  set macro [dict get $groups Macro total]
  set pad   [dict get $groups Pad total]
  return [list [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}] $annotated $annotated_pct]
}

# ----------------------------------------------------------------------------
# Windows and ratio
# ----------------------------------------------------------------------------

lassign [window_power idle $::env(POWER_IDLE_VCD)] idle_mw idle_macro_mw idle_pins idle_pct
lassign [window_power load $::env(POWER_LOAD_VCD)] load_mw load_macro_mw load_pins load_pct

puts [format "%-10s %14s %14s %16s" window std_cell_mw macro_mw annotated_pins]
puts [format "%-10s %14.3f %14.3f %9d %5.1f%%" idle $idle_mw $idle_macro_mw $idle_pins $idle_pct]
puts [format "%-10s %14.3f %14.3f %9d %5.1f%%" full $load_mw $load_macro_mw $load_pins $load_pct]

if {$idle_pins != $load_pins} {
  give_up "the windows annotate different pins ($idle_pins and $load_pins)"
}
if {$load_mw <= 0.0} {
  give_up "full-load standard-cell power is not positive"
}

set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
set limit $::env(POWER_LIMIT_PCT)
puts [format "Idle standard-cell power: %.3f mW" $idle_mw]
puts [format "Full-load standard-cell power: %.3f mW" $load_mw]
puts [format "Idle to full-load ratio: %.1f%% (limit %s%%)" $ratio_pct $limit]

if {$ratio_pct > $limit} {
  puts "power_ratio: FAIL, above the limit"
  exit 1
}
puts "power_ratio: PASS"
exit 0
