# ============================================================================
# ci_layout_gate.tcl
# Legal macros, joined supplies and routed nets
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set failures 0

proc result {name ok figure} {
  puts [format "%-16s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} {
    incr ::failures
  }
}

# Macros placed, inside the core, not overlapping
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                 && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isPlaced] || !$inside} {
    lappend illegal [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend illegal "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
result macros [expr {[llength $macros] == 35 && [llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
result supplies [expr {$loose == 0}] "$loose supply pins unconnected"

# Signal nets with two or more pins carry wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result unrouted [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

if {$failures > 0} {
  puts "layout gate: $failures failing"
  exit 1
}
puts "layout gate: pass"
