#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl
# SLVT share of the cells in a netlist or DEF
# ============================================================================

# Exit 0 within the limit, 1 above it, 2 when the input can't be measured

proc give_up {message} {
  puts stderr "slvt_share: $message"
  puts "SLVT share: not measured"
  exit 2
}

lassign $argv path limit
if {$path eq ""} {
  give_up "usage: slvt_share.tcl NETLIST.v|LAYOUT.def \[LIMIT_PCT\]"
}
if {$limit eq ""} {
  set limit 32.0
}
if {![string is double -strict $limit]} {
  give_up "limit '$limit' is not a number"
}
if {[catch {open $path r} file]} {
  give_up "can't read $path"
}
if {[string match *.gz $path]} {
  zlib push gunzip $file
}

# ----------------------------------------------------------------------------
# Count cells by threshold voltage
# ----------------------------------------------------------------------------

# Masters end in _ASAP7_75t_L, _R or _SL. Taps, fillers and decaps carry no
# logic and are left out, as are macros, which have no such suffix.
set physical {^(TAPCELL|FILLER|DECAP)}
set counts   [dict create L 0 R 0 SL 0]
set is_def   [string match -nocase *.def* $path]
set in_components 0
set declared -1
set listed   0
set complete 0

# A file cut short by a running flow has no closing line
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(END\s+DESIGN|endmodule)\M} $line]} {
    set complete 1
  }
  if {$is_def} {
    if {$in_components < 0} {
      continue
    }
    if {!$in_components} {
      if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
        set in_components 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set in_components -1
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      continue
    }
    incr listed
  } elseif {![regexp {^\s*([A-Za-z0-9_]+)\s+\S} $line -> master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![regexp $physical $master]} {
    dict incr counts $vt
  }
}
close $file

if {!$complete} {
  give_up "$path ends without END DESIGN or endmodule"
}
if {$is_def && $declared < 0} {
  give_up "$path has no COMPONENTS section"
}
if {$is_def && $listed != $declared} {
  give_up "$path declares $declared components and lists $listed"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  give_up "no ASAP7 standard cell found in $path"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc share {count total} {
  return [format "%.1f" [expr {100.0 * $count / $total}]]
}

set slvt_pct [share [dict get $counts SL] $total]
puts [format "%-12s %s" input $path]
puts [format "%-12s %8d" cells $total]
puts [format "%-12s %8d  %5s%%" LVT [dict get $counts L] [share [dict get $counts L] $total]]
puts [format "%-12s %8d  %5s%%" RVT [dict get $counts R] [share [dict get $counts R] $total]]
puts [format "%-12s %8d  %5s%%" SLVT [dict get $counts SL] $slvt_pct]
puts "SLVT share: $slvt_pct% (limit $limit%)"

if {$slvt_pct > $limit} {
  puts "slvt_share: FAIL, above the limit"
  exit 1
}
puts "slvt_share: PASS"
exit 0
