# ============================================================================
# clock_root.tcl
# Test muxes and dividers together at the die centre
# ============================================================================

# The core test mux is the root of every tree, and the dividers hang on its
# output. All of them stand together just below the header macros, at the
# centroid of the head registers, so the root net stays short and the
# divided trees start where the core tree does.
set block [ord::get_db_block]

proc root_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc root_is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]
}

# Core mux: the first cell behind the core_clk port that is not a buffer
set root_cells {}
set net [[$block findBTerm core_clk] getNet]
for {set depth 0} {$depth < 16} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set next [$iterm getInst]
      break
    }
  }
  if {$next eq ""} {
    error "clock root: core_clk reaches no cell"
  }
  set net [[root_output $next] getNet]
  if {![root_is_buffer $next]} {
    lappend root_cells $next
    break
  }
}

# Flops within a few gates ahead of a flop's data input, buffers not counted
proc flops_ahead {inst depth} {
  set found {}
  if {$depth < 0} {
    return $found
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" ||
        [[$input getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    foreach other [[$input getNet] getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        lappend found $driver
      } elseif {[root_is_buffer $driver]} {
        lappend found {*}[flops_ahead $driver $depth]
      } else {
        lappend found {*}[flops_ahead $driver [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $found
}

# The other flop of a counter (the quarter-rate Johnson counter) stands with
# its divider: the clock stage puts it on the root net, and placed apart it
# hung 157 um of wire there.
proc counter_partners {flop} {
  set partners {}
  foreach other [flops_ahead $flop 3] {
    if {$other ne $flop && $flop in [flops_ahead $other 3]} {
      lappend partners $other
    }
  }
  return $partners
}

# Divided clock muxes, and the flops and inverters that feed them
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set source [lindex [get_property $clock sources] 0]
  set mux [$block findInst [get_full_name [get_property $source instance]]]
  lappend root_cells $mux
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[root_is_buffer $driver]} {
        lappend root_cells $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
        continue
      }
      if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        lappend root_cells $driver
        lappend root_cells {*}[counter_partners $driver]
      }
      break
    }
  }
}

# Below the header macros, which sit on the centroid of the head registers
set lowest ""
set sum_x 0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
    if {$lowest eq "" || [$box yMin] < $lowest} {
      set lowest [$box yMin]
    }
  }
}
if {!$count} {
  error "clock root: no header macro to stand beside"
}
set centre_x [expr {$sum_x / $count}]
set y [expr {$lowest - 3 * [ord::microns_to_dbu 1.0]}]
foreach inst [lsort -unique $root_cells] {
  $inst setLocation $centre_x $y
  $inst setPlacementStatus PLACED
  puts "clock root: [$inst getName] ([[$inst getMaster] getName])"
}
