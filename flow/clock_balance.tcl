# ============================================================================
# clock_balance.tcl
# Dividers at the root, insertion delay to target
# ============================================================================

# Mean insertion delay at the slow corner, from the core_clk port, in ps.
# The specification's targets are 380 and 450 ps, each within 20 ps. cfg_clk
# is balanced on the early side of its band: its configuration tables and
# update registers launch into core_clk registers that must lie within 60 ps
# of them and within 60 ps of core_clk's earliest registers. With cfg_clk
# at 458.5 ps in run 18, the update index registers stood at 466 ps and
# their readers could not be delayed far enough. The routed trees come out
# earlier than this placement estimate: in the first layouts of release
# 1.6's RTL by 7 to 9 ps on core_clk and cfg_clk and 17.4 ps on xlat_clk,
# which left xlat_clk at 427.2 ps, below its band, so xlat_clk aims 12 ps
# above its target. core_clk does not: div_sync's budget counts from its
# mean, while the divider flops take the clock ahead of the tree, and a
# core_clk 15 ps later (382.2 ps, cfg_clk at 439.8) left that path 3.3 ps
# short in sign-off.
set insertion_target {core_clk 380 cfg_clk 445 xlat_clk 462}
set insertion_slack  10

# Pad buffers take the tree's own flavour. LVT pads behind the divided muxes
# slowed less than the SLVT tree from the slow to the fast corner.
set pad_cell         BUFx12f_ASAP7_75t_[lindex $vt_tags end]

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Dividers on the muxed root
# ----------------------------------------------------------------------------

# The core root is the output of the first cell behind the core_clk port
# that is not a buffer: the test clock mux.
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
    error "clock balance: core_clk reaches no cell"
  }
  set net [[output_of $next] getNet]
  if {![is_buffer $next]} {
    break
  }
}
set core_root $net
puts "clock balance: core root [$core_root getName], driven by [[$next getMaster] getName]"

# Each divided clock starts on a test mux output. Behind its inputs, past
# inverters and buffers, sits the divider flop, which takes its clock
# straight from the core root, so the divided clocks start as early as they
# can and the tree below them sets their delay.
set divided {}
set divider_path {}
set divider_flops {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set source [lindex [get_property $clock sources] 0]
  set mux [$block findInst [get_full_name [get_property $source instance]]]
  dict set divided [get_name $clock] [[$mux findITerm [get_property $source lib_pin_name]] getNet]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_buffer $inst]} {
        set net [[signal_input $inst] getNet]
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $core_root
        lappend divider_path [list $inst $mux]
        dict lappend divider_flops [get_name $clock] $inst
        puts "clock balance: divider [$inst getName] of [get_name $clock] on the core root"
      }
      break
    }
  }
}

# A divider of more than one flop (the quarter-rate Johnson counter) moves
# whole: flops that feed the divider flop's data and are fed by it follow it
# to the root, or the counter's own paths would miss hold by the tree's depth.
proc flops_before {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return [list $inst]
  }

  # Repair buffers on the counter's nets cost no depth: with them, the xlat
  # partner flop lay four cells behind its divider and stayed on the tree.
  if {[is_buffer $inst]} {
    return [flops_before [signal_input $inst] $depth]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[flops_before $input [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

foreach pair $divider_path {
  set flop [lindex $pair 0]
  foreach partner [flops_before [$flop findITerm D] 3] {
    if {$partner eq $flop || $flop ni [flops_before [$partner findITerm D] 3]} {
      continue
    }
    dict for {name flops} $divider_flops {
      if {$flop in $flops} {
        dict lappend divider_flops $name $partner
      }
    }
    set clock_pin [$partner findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $core_root
    puts "clock balance: divider flop [$partner getName] on the core root"
  }
}

# The divider flops keep the clock they are given here: the port and
# crossing trims that follow leave them out.
set divider_names {}
dict for {name flops} $divider_flops {
  foreach flop $flops {
    dict set divider_names [$flop getName] $name
  }
}

# The divider flop and the inverters between it and its mux are clock cells,
# so they get strong SLVT sizes.
set fast [lindex $vt_tags end]
foreach pair $divider_path {
  lassign $pair flop mux
  set cells [list $flop]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      lappend cells [$driver getInst]
      set net [[signal_input [$driver getInst]] getNet]
    }
  }
  foreach inst $cells {
    regexp {^([A-Z]+)} [[$inst getMaster] getName] -> kind
    switch -- $kind {
      SDFH    { set size SDFHx4 }
      INV     { set size INVx6 }
      default { set size BUFx6f }
    }
    replace_cell [$inst getName] ${size}_ASAP7_75t_$fast
  }
}

# The other flops of a divider take div_sync at the root's early edge as
# well, so they get the same strong SLVT flop. Left at SDFHx1 RVT, the
# quarter-rate counter's second flop missed setup from div_sync by 4.6 ps
# once cfg_clk was balanced 5 ps earlier, since its clock then came earlier
# too.
set sized [lmap pair $divider_path { lindex $pair 0 }]
dict for {name flops} $divider_flops {
  foreach flop $flops {
    if {$flop ni $sized && [string match SDFH* [[$flop getMaster] getName]]} {
      replace_cell [$flop getName] SDFHx4_ASAP7_75t_$fast
      lappend sized $flop
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Delay is added in whole buffers: at the core_clk port for every clock, then
# ahead of the divider flops, and at each divided clock's mux for that clock
# alone. Padded ahead of the dividers rather than at the muxes, the divider
# flops take their clock later, and div_sync, whose budget counts from the
# tree's mean arrival, keeps its inside time: in run 13 the dividers took the
# root's edge 263 ps before the mean and div_sync missed setup by 72 ps. A
# clock that comes out late is reported, as no step here can take delay out.
proc pad_net {net count tag} {
  for {set k 0} {$k < $count} {incr k} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      set x [ord::dbu_to_microns [$box xMax]]
      set y [ord::dbu_to_microns [$box yMin]]
    } else {
      set pin [lindex [[$::block findBTerm [$net getName]] getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [expr {[$box yMin] - 2000}]]
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::pad_cell \
      -buffer_name clock_pad_$tag -net_name clock_pad_${tag}_net -location [list $x $y]]
    set net [[output_of [$::block findInst [get_full_name $buffer]]] getNet]
  }
}

proc pad_pins {insts count tag} {
  set pins [lmap inst $insts { sta::find_pin [$inst getName]/CLK }]
  set box [[lindex $insts 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -load_pins $pins -buffer_cell $::pad_cell -buffer_name clock_pad_$tag \
      -net_name clock_pad_${tag}_net -location $location
  }
}

proc measure {clock} {
  estimate_parasitics -placement
  mean_clock_arrival $clock slow
}

proc balance {clock net tag} {
  set target [dict get $::insertion_target $clock]
  set latency [measure $clock]
  set step 0.0
  for {set round 0} {$round < 12 && $latency < $target - $::insertion_slack} {incr round} {
    set count [expr {$step > 0 ? min(4, max(1, int(floor(($target - $latency) / $step)))) : 1}]
    pad_net $net $count $tag
    set before $latency
    set latency [measure $clock]
    puts [format "clock balance: %s %d buffers, %.1f to %.1f ps" $clock $count $before $latency]
    set step [expr {max(10.0, ($latency - $before) / $count)}]
  }
  puts [format "clock balance: %s mean insertion %.1f ps against %d" $clock $latency $target]
  if {$latency > $target + $::insertion_slack} {
    puts "clock balance: $clock is late by [format %.1f [expr {$latency - $target}]] ps"
  }
}

balance core_clk [[$block findBTerm core_clk] getNet] core
# The divider flops of both clocks share one pad chain, since the restart
# logic runs from one divider flop to the other: with a chain each, run 14's
# cfg_clk divider launched 16.5 ps of hold miss into the xlat_clk divider.
# The chain grows until the first divided clock reaches its target, and the
# other clock takes the rest at its mux. It stops at the target itself, not
# within the slack the muxes allow: run 15 stopped 5 ps short, and div_sync
# missed setup by 3.9 ps.
proc balance_dividers {clocks flops} {
  set step 0.0
  for {set round 0} {$round < 12} {incr round} {
    set gap [tcl::mathfunc::min {*}[lmap clock $clocks {
      expr {[dict get $::insertion_target $clock] - [measure $clock]}
    }]]
    if {$gap <= 0} {
      break
    }
    set count [expr {$step > 0 ? min(4, max(1, int(ceil($gap / $step)))) : 1}]
    set before $gap
    pad_pins $flops $count dividers
    set after [tcl::mathfunc::min {*}[lmap clock $clocks {
      expr {[dict get $::insertion_target $clock] - [measure $clock]}
    }]]
    puts [format "clock balance: dividers %d buffers, %.1f to %.1f ps short" $count $before $after]
    set step [expr {max(10.0, ($before - $after) / $count)}]
  }
}

balance_dividers [dict keys $divided] [lsort -unique [concat {*}[dict values $divider_flops]]]
dict for {clock net} $divided {
  balance $clock $net $clock
}
