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

# Every flop master of the kit is a flop here: the scan flops SDF*, the
# plain and set-reset flops DFF* (DFFASRHQN among them), the DFH* cells of
# the platform's extra libraries, and ASYNC_DFF*, which this kit lacks. Only
# the SDF* cells have a scan input, so only they and the flops behind a
# declared scan multiplexer can sit on a chain. Lockup latches are the kit's
# DLL*/DHL* cells. The path between
# them may hold buffers, hold buffers and inverters, clock inverters among
# them, since repair uses those too. SDFH and SDFL drive only QN, so every
# stage inverts.
proc cell_role {master} {
  switch -regexp -- $master {
    {^(SDF|DFF|DFH|ASYNC_DFF)} { return flop }
    {^D[LH]Lx}                 { return latch }
    {^(BUF|HB)}                { return buffer }
    {^(INV|CKINV)}             { return inverter }
    default                    { return other }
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
# lockup latches: {flop INST PARITY LATCHES ENTRY} or {port NAME PARITY
# LATCHES}. A declared scan multiplexer reached on its chain pin stands for
# its flop, and does not invert.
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
    set mux    [list [$inst getName] $pin]
    if {[dict exists $::scan_muxes $mux]} {
      set ::mux_reached([$inst getName]) 1
      lappend found [list flop [dict get $::scan_muxes $mux] $parity $latches [join $mux /]]
    } elseif {$role eq "flop" && $pin eq "SI"} {
      lappend found [list flop $inst $parity $latches "[$inst getName]/SI"]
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

# Spare flops are told apart by instance name alone
proc is_spare {name} {
  return [string match spare_* $name]
}

# ----------------------------------------------------------------------------
# Spares in use and scan multiplexers
# ----------------------------------------------------------------------------

# Lines of whitespace-separated fields, since a Tcl list would take the
# backslashes of escaped names as escapes
proc read_table {variable fields} {
  set rows {}
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return $rows
  }
  set path $::env($variable)
  if {[catch {open $path} file]} {
    puts "SCAN TRACE ERROR: $variable $path cannot be read"
    exit 1
  }
  set number 0
  foreach text [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} $text]
    if {[llength $words] == 0} {
      continue
    }
    if {[llength $words] != $fields} {
      lappend ::input_faults "$path line $number: $fields fields expected, [llength $words] found"
      continue
    }
    lappend rows $words
  }
  close $file
  return $rows
}

set input_faults {}
set in_use_given [expr {[info exists ::env(SCAN_SPARES_IN_USE)] && $::env(SCAN_SPARES_IN_USE) ne ""}]
set muxes_given  [expr {[info exists ::env(SCAN_MUX_TABLE)] && $::env(SCAN_MUX_TABLE) ne ""}]

# A spare in use is a functional cell, so an in-use flop must be on a chain
array set in_use {}
foreach row [read_table SCAN_SPARES_IN_USE 2] {
  lassign $row name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend input_faults "spare in use $name is not in the netlist"
  } elseif {![is_spare $name]} {
    lappend input_faults "spare in use $name is not a spare by name"
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend input_faults "spare in use $name is [[$inst getMaster] getName], listed as $master"
  } elseif {[info exists in_use($name)]} {
    lappend input_faults "spare in use $name is listed twice"
  } else {
    set in_use($name) $master
  }
}

# Each multiplexer must drive its flop's D alone
set scan_muxes [dict create]
array set mux_flop {}
array set flop_mux {}
array set mux_reached {}
foreach row [read_table SCAN_MUX_TABLE 3] {
  lassign $row mux pin flop
  set mux_inst  [$block findInst $mux]
  set flop_inst [$block findInst $flop]
  if {$mux_inst eq "NULL"} {
    lappend input_faults "scan mux $mux is not in the netlist"
    continue
  }
  set iterm [$mux_inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    lappend input_faults "scan mux $mux has no input pin $pin"
    continue
  }
  if {$flop_inst eq "NULL"} {
    lappend input_faults "scan mux $mux drives $flop, which is not in the netlist"
    continue
  }
  if {[cell_role [[$flop_inst getMaster] getName]] ne "flop"} {
    lappend input_faults "scan mux $mux drives $flop ([[$flop_inst getMaster] getName]), which is not a flop"
    continue
  }
  set output [lindex [output_net $mux_inst] 0]
  set d_pin  [$flop_inst findITerm D]
  if {$output eq "NULL" || $d_pin eq "NULL" || [$d_pin getNet] ne $output
      || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} {
    lappend input_faults "scan mux $mux does not drive $flop/D alone"
    continue
  }
  if {[info exists mux_flop($mux)] || [info exists flop_mux($flop)]} {
    lappend input_faults "scan mux $mux or its flop $flop is declared twice"
    continue
  }
  set mux_flop($mux) $flop
  set flop_mux($flop) $mux
  dict set scan_muxes [list $mux $pin] $flop_inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

array set spare_on_chain {}
set failures 0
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
          lappend names [lindex $end [expr {[lindex $end 0] eq "flop" ? 4 : 1}]]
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
      if {[info exists chained($name)]} {
        set status "joins chain $chained($name) at $name"
        break
      }
      if {[is_spare $name] && ![info exists in_use($name)]} {
        set spare_on_chain($name) $chain
        set status "holds spare flop $name"
        break
      }
      set seen($name) 1
      set chained($name) $chain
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
  lappend lengths $length
  lappend inverts $parity
  set inverts_text [expr {$status ne "ok" ? "-" : $parity ? "yes" : "no"}]
  lappend report [format "%-6d %-8d %-8s %-8d %s" $chain $length $inverts_text $latches $status]
}

# ----------------------------------------------------------------------------
# Flops off the chains
# ----------------------------------------------------------------------------

# A functional flop is on a chain when a chain's trace reached it, even a
# trace that failed later, so that only the flops left out are named. A
# clocked core cell of no known role is a fault, so that a flop master that
# the roles above miss cannot pass unseen. Clock gates are the exception.
set flops     0
set on_chain  0
set spares    {}
set in_use_flops {}
set in_use_flop_count 0
set unchained {}
set unknown   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set role [cell_role $master_name]
  if {$role eq "flop"} {
    incr flops
    if {[info exists in_use($name)]} {
      incr in_use_flop_count
    }
    if {[is_spare $name] && ![info exists in_use($name)]} {
      lappend spares [list $name $master_name]
    } elseif {[info exists chained($name)]} {
      incr on_chain
      if {[info exists in_use($name)]} {
        lappend in_use_flops [list $name "$master_name, chain $chained($name)"]
      }
    } else {
      lappend unchained [list $name $master_name]
    }
  } elseif {$role eq "other" && ![string match ICG* $master_name] && [string match CORE* [$master getType]]} {
    if {![info exists clocked($master_name)]} {
      set clocked($master_name) 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set clocked($master_name) 1
        }
      }
    }
    if {$clocked($master_name)} {
      lappend unknown [list $name $master_name]
    }
  }
}
set functional [expr {$flops - [llength $spares]}]
if {[llength $unchained] > 0} {
  incr failures
}
if {[llength $unknown] > 0} {
  incr failures
}

# Multiplexers that no chain reached on their chain pin
set muxes_in_chains {}
dict for {mux flop_inst} $scan_muxes {
  lassign $mux mux_name pin
  set flop_name [$flop_inst getName]
  if {![info exists mux_reached($mux_name)]} {
    lappend input_faults "scan mux $mux_name/$pin is reached by no chain"
  } elseif {[info exists chained($flop_name)]} {
    lappend muxes_in_chains [list $mux_name/$pin "$flop_name, chain $chained($flop_name)"]
  }
}
incr failures [llength $input_faults]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $out_dir/chains.rpt w]
puts $file "netlist           $netlist"
puts $file "flops             $flops"
puts $file "functional flops  $functional"
puts $file "on chains         $on_chain"
puts $file "unchained         [llength $unchained]"
puts $file "spare flops       [llength $spares]"
puts $file "unknown clocked   [llength $unknown]"
if {$in_use_given} {
  puts $file "spares in use     [array size in_use]"
  puts $file "in-use flops      $in_use_flop_count, on chains [llength $in_use_flops]"
}
if {$muxes_given} {
  puts $file "scan muxes        [dict size $scan_muxes], in chains [llength $muxes_in_chains]"
}
if {$in_use_given || $muxes_given} {
  puts $file "input faults      [llength $input_faults]"
}
puts $file ""
puts $file [format "%-6s %-8s %-8s %-8s %s" chain length inverts lockups status]
foreach line $report {
  puts $file $line
}
foreach {title list} [list "Unchained functional flops" $unchained "Clocked cells of unknown role" $unknown \
                           "In-use spare flops" $in_use_flops "Scan multiplexers in chains" $muxes_in_chains \
                           "Spare flops" $spares] {
  if {[llength $list] == 0} {
    continue
  }
  puts $file ""
  puts $file "$title ([llength $list])"
  foreach entry [lsort -index 0 $list] {
    puts $file [format "  %-40s %s" {*}$entry]
  }
}
if {[llength $input_faults] > 0} {
  puts $file ""
  puts $file "Faults of the spare and multiplexer lists ([llength $input_faults])"
  foreach fault $input_faults {
    puts $file "  $fault"
  }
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
puts "SCAN flops $flops, functional $functional, on chains $on_chain, unchained [llength $unchained]"
puts "SCAN spare flops [llength $spares], on chains [array size spare_on_chain], listed in $out_dir/chains.rpt"
if {$in_use_given} {
  set line "SCAN in-use spares [array size in_use], flops $in_use_flop_count, on chains [llength $in_use_flops]"
  if {[llength $in_use_flops] > 0} {
    append line " ([join [lmap entry [lsort -index 0 $in_use_flops] {lindex $entry 0}] {, }])"
  }
  puts $line
}
if {$muxes_given} {
  set line "SCAN muxes [dict size $scan_muxes], in chains [llength $muxes_in_chains]"
  if {[llength $muxes_in_chains] > 0} {
    append line " ([join [lmap entry [lsort -index 0 $muxes_in_chains] {join $entry { to }}] {; }])"
  }
  puts $line
}
foreach fault $input_faults {
  puts "SCAN input fault: $fault"
}

# At most ten names of a kind here, all of them in the report
foreach {label plural list} [list "unchained flop" "unchained flops" $unchained \
                                  "clocked cell of unknown role" "clocked cells of unknown role" $unknown] {
  foreach entry [lrange [lsort -index 0 $list] 0 9] {
    puts "SCAN $label [lindex $entry 0] ([lindex $entry 1])"
  }
  if {[llength $list] > 10} {
    puts "SCAN [expr {[llength $list] - 10}] more $plural, listed in $out_dir/chains.rpt"
  }
}
if {$failures > 0} {
  puts "SCAN TRACE FAIL: $failures faults"
  exit 1
}
puts "SCAN TRACE PASS"
exit 0
