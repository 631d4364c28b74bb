# ============================================================================
# trace_chains.tcl
# Trace the scan chains of a stitched netlist
# ============================================================================

set netlist     $::env(SCAN_NETLIST)
set top         $::env(SCAN_TOP)
set out_dir     $::env(SCAN_OUT)
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Cell roles by master name
# ----------------------------------------------------------------------------

# Scan flops and lockup latches are the kit's SDF* and DLL*/DHL* cells. The
# path between them may hold buffers, hold buffers and inverters, clock
# inverters among them, since repair uses those too. SDFH and SDFL drive
# only QN, so every stage inverts.
proc cell_role {master} {
  switch -regexp -- $master {
    {^SDF}          { return flop }
    {^D[LH]Lx}      { return latch }
    {^(BUF|HB)}     { return buffer }
    {^(INV|CKINV)}  { return inverter }
    default         { return other }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getNet] [[$iterm getMTerm] getName]]
    }
  }
  return [list NULL ""]
}

# Every chain element reached from a net through buffers, inverters and
# lockup latches: {flop INST PARITY LATCHES} or {port NAME PARITY LATCHES}
proc follow {net parity latches visited_name} {
  upvar 1 $visited_name visited
  set found {}
  if {$net eq "NULL" || [info exists visited([$net getName])]} {
    return $found
  }
  set visited([$net getName]) 1

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity $latches]
    }
  }

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set role   [cell_role [[$inst getMaster] getName]]
    if {$role eq "flop" && $pin eq "SI"} {
      lappend found [list flop $inst $parity $latches]
    } elseif {($role eq "latch" && $pin eq "D") || ($role in {buffer inverter} && $pin eq "A")} {
      lassign [output_net $inst] next_net out_pin
      set next_parity [expr {$role eq "inverter" ? 1 - $parity : $parity}]
      set next_latches [expr {$role eq "latch" ? $latches + 1 : $latches}]
      lappend found {*}[follow $next_net $next_parity $next_latches visited]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}

if {[string match *.def $netlist]} {
  read_def $netlist
} else {
  read_verilog $netlist
  link_design $top
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SCAN TRACE ERROR: no design read from $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set failures 0
set on_chain 0
set lengths  {}
set inverts  {}
set report   {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length  0
  set parity  0
  set latches 0
  set status  ""
  set last    "scan_in\[$chain\]"
  array unset seen

  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set status "scan_in\[$chain\] missing or unconnected"
  } else {
    set net [$bterm getNet]
    while {$status eq ""} {
      array unset visited
      set ends [follow $net $parity $latches visited]
      if {[llength $ends] == 0} {
        set status "broken after $last: no scan input or scan_out port follows"
        break
      }
      if {[llength $ends] > 1} {
        set names {}
        foreach end $ends {
          set object [lindex $end 1]
          lappend names [expr {[lindex $end 0] eq "flop" ? "[$object getName]/SI" : $object}]
        }
        set status "forks after $last into [join $names {, }]"
        break
      }
      lassign [lindex $ends 0] kind object parity latches
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          set status "ends at port $object"
        } else {
          set status ok
        }
        break
      }
      set name [$object getName]
      if {[info exists seen($name)]} {
        set status "loops back to $name"
        break
      }
      set seen($name) 1
      incr length
      lassign [output_net $object] net out_pin
      if {$out_pin eq "QN"} {
        set parity [expr {1 - $parity}]
      }
      set last $name
    }
  }

  if {$status ne "ok"} {
    incr failures
    set length 0
  }
  incr on_chain $length
  lappend lengths $length
  lappend inverts $parity
  set inverts_text [expr {$status ne "ok" ? "-" : $parity ? "yes" : "no"}]
  lappend report [format "%-6d %-8d %-8s %-8d %s" $chain $length $inverts_text $latches $status]
}

# Scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_role [[$inst getMaster] getName]] eq "flop"} {
    incr scan_flops
  }
}
set unchained [expr {$scan_flops - $on_chain}]
if {$unchained != 0} {
  incr failures
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $out_dir/chains.rpt w]
puts $file "netlist      $netlist"
puts $file "scan flops   $scan_flops"
puts $file "on chains    $on_chain"
puts $file "unchained    $unchained"
puts $file ""
puts $file [format "%-6s %-8s %-8s %-8s %s" chain length inverts lockups status]
foreach line $report {
  puts $file $line
}
close $file

# Chain table for the shift testbench, written by this script
set file [open $out_dir/scan_chains.svh w]
puts $file "// Written by trace_chains.tcl from $netlist"
puts $file "localparam int CHAIN_COUNT = $chain_count;"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
close $file

# Instance of the netlist top in shift mode: clocks still but scan_clk,
# resets released, every other input at 0
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set name $base
  }
  if {![dict exists $buses $name]} {
    dict set buses $name [$bterm getIoType]
  }
}
set connections {}
dict for {name direction} $buses {
  switch -glob -- $name {
    scan_clk - scan_in - scan_out - scan_en - test_mode {
      set value $name
    }
    *_rst_n {
      set value "'1"
    }
    default {
      set value [expr {$direction eq "INPUT" ? "'0" : ""}]
    }
  }
  lappend connections "    .$name ($value)"
}
set file [open $out_dir/scan_dut.svh w]
puts $file "// Written by trace_chains.tcl from $netlist"
puts $file "  $top dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
close $file

foreach line $report {
  puts "SCAN chain $line"
}
puts "SCAN flops $scan_flops, on chains $on_chain, unchained $unchained"
if {$failures > 0} {
  puts "SCAN TRACE FAIL: $failures faults"
  exit 1
}
puts "SCAN TRACE PASS"
exit 0
