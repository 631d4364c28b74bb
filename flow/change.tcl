# ============================================================================
# change.tcl
# Destination enable register, as an ECO on release 1.2
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Release 1.2's routed and repaired database, before fill
load_stage 6_eco $::env(BASE_RESULTS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 6_1_base

set block [ord::get_db_block]
set db    [ord::get_db]

# The router's guides follow the edits, and only the nets that they touch
# are routed again
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Every cell that the change adds is named here, and every pin that moves
# from a base net to a new one. Base cells keep their places and masters.
set added   {}
set rewired {}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "change: no cell $name in the base"
  }
  return $inst
}

proc net_of {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: $name/$pin is not connected"
  }
  return $net
}

proc add {name master args} {
  set lib_cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $lib_cell $name]
  lappend ::added $inst
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# A gate and its output net, named after it
proc gate {name master args} {
  set net [new_net ${name}_y]
  add $name $master {*}$args Y $net
  return $net
}

proc move_pin {name pin net} {
  set iterm [[cell $name] findITerm $pin]
  lappend ::rewired [list $name $pin [[$iterm getNet] getName] [$net getName]]
  $iterm disconnect
  $iterm connect $net
}

# Register names as synthesis gives them
proc config_flop {register {index ""}} {
  if {$index eq ""} {
    return [format {u_config_regs.%s$_DFFE_PP_} $register]
  }
  return [format {u_config_regs.%s\[%d\]$_DFFE_PP_} $register $index]
}

proc ingress_flop {register {index ""}} {
  if {$index eq ""} {
    return [format {u_ingress.%s$_DFF_P_} $register]
  }
  return [format {u_ingress.%s\[%d\]$_DFF_P_} $register $index]
}

# Base nets. Every register has QN alone, the inverse of its state.
set write_word_n   [lmap bit {0 1 2 3 4 5 6 7 8 9} { net_of [config_flop write_word $bit] QN }]
set read_word_n    [lmap bit {0 1 2 3 4 5 6 7 8 9} { net_of [config_flop read_word $bit] QN }]
set write_data_n   {}
set write_strobe_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend write_data_n [net_of [config_flop write_data $bit] QN]
}
foreach lane {0 1} {
  lappend write_strobe_n [net_of [config_flop write_strobe $lane] QN]
}
set address_held_n  [net_of [config_flop address_held] QN]
set data_held_n     [net_of [config_flop data_held] QN]
set update_finish_n [net_of {u_config_regs.update_finish$_DFF_P_} QN]
set read_held_n     [net_of [config_flop read_held] QN]

# The configuration reset as the registers see it, low while it is asserted
# and held high in test mode: the one gate that takes the synchronizer's
# inverted output with test_mode.
set cfg_sync_n [net_of {u_clock_reset.u_cfg_reset_sync.stage2$_DFF_P_} QN]
set cfg_run {}
foreach iterm [$cfg_sync_n getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match OR2x* [[$inst getMaster] getName]]} {
    lappend cfg_run [[$inst findITerm Y] getNet]
  }
}
if {[llength $cfg_run] != 1} {
  error "change: expected one reset gate after the cfg synchronizer, found [llength $cfg_run]"
}
set cfg_run [lindex $cfg_run 0]

# The group table's clock gate and its enable
set group_gate   u_config_regs.u_group_gate.u_cell
set group_enable [net_of $group_gate ENA]

# ----------------------------------------------------------------------------
# Write decode: word 0x014 >> 2 = 5 in the held address
# ----------------------------------------------------------------------------

# Bits 0 and 2 set, bits 1 and 3 to 9 clear
set write_ones   [gate dest_enable_wword_ones   NOR2x1_ASAP7_75t_L A [lindex $write_word_n 0] B [lindex $write_word_n 2]]
set write_zeros  [gate dest_enable_wword_zeros  AND4x1_ASAP7_75t_L A [lindex $write_word_n 1] B [lindex $write_word_n 3] \
                    C [lindex $write_word_n 4] D [lindex $write_word_n 5]]
set write_upper  [gate dest_enable_wword_upper  AND4x1_ASAP7_75t_L A [lindex $write_word_n 6] B [lindex $write_word_n 7] \
                    C [lindex $write_word_n 8] D [lindex $write_word_n 9]]
set write_word   [gate dest_enable_wword        AND3x1_ASAP7_75t_L A $write_ones B $write_zeros C $write_upper]

# A held write applies with address and data both held, or as a finished
# context update. For this register no context update holds it back.
set write_apply  [gate dest_enable_apply        OAI21x1_ASAP7_75t_L A1 $address_held_n A2 $data_held_n B $update_finish_n]
set write_hit    [gate dest_enable_write        AND2x2_ASAP7_75t_L A $write_word B $write_apply]
set write_hit_n  [gate dest_enable_write_n      NAND2x1_ASAP7_75t_L A $write_word B $write_apply]

# The register shares the group table's gated clock, whose enable now also
# opens for its writes
set gate_enable  [gate dest_enable_gate_enable  OR2x2_ASAP7_75t_L A $group_enable B $write_hit]
move_pin $group_gate ENA $gate_enable

# Each byte lane selects the new data or keeps the old
set select   {}
set select_n {}
foreach lane {0 1} {
  lappend select   [gate dest_enable_select_$lane   NOR2x1_ASAP7_75t_L A $write_hit_n B [lindex $write_strobe_n $lane]]
  lappend select_n [gate dest_enable_select_n_$lane OR2x2_ASAP7_75t_L  A $write_hit_n B [lindex $write_strobe_n $lane]]
}

# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------

# Reset sets every enable. The next state is
#   run ? (select ? data : enable) : 1
# as NAND2(AO22(select, data_n, select_n, enable_n), run).
set reset_buffer [gate dest_enable_run BUFx2_ASAP7_75t_L A $cfg_run]
set enable_n {}
set enable   {}
for {set bit 0} {$bit < 16} {incr bit} {
  set lane [expr {$bit / 8}]
  set name [config_flop destination_enable $bit]
  lappend enable_n [new_net dest_enable_n_$bit]
  set keep_n [gate dest_enable_keep_n_$bit AO22x1_ASAP7_75t_L \
                A1 [lindex $select $lane] A2 [lindex $write_data_n $bit] \
                B1 [lindex $select_n $lane] B2 [lindex $enable_n end]]
  set next   [gate dest_enable_next_$bit NAND2x1_ASAP7_75t_L A $keep_n B $reset_buffer]
  add $name SDFHx1_ASAP7_75t_R D $next QN [lindex $enable_n end]
  lappend enable [gate dest_enable_$bit INVx1_ASAP7_75t_L A [lindex $enable_n end]]
}

# ----------------------------------------------------------------------------
# Read path and responses
# ----------------------------------------------------------------------------

set read_ones  [gate dest_enable_rword_ones  NOR2x1_ASAP7_75t_L A [lindex $read_word_n 0] B [lindex $read_word_n 2]]
set read_zeros [gate dest_enable_rword_zeros AND4x1_ASAP7_75t_L A [lindex $read_word_n 1] B [lindex $read_word_n 3] \
                  C [lindex $read_word_n 4] D [lindex $read_word_n 5]]
set read_upper [gate dest_enable_rword_upper AND4x1_ASAP7_75t_L A [lindex $read_word_n 6] B [lindex $read_word_n 7] \
                  C [lindex $read_word_n 8] D [lindex $read_word_n 9]]
set read_word  [gate dest_enable_rword       AND3x1_ASAP7_75t_L A $read_ones B $read_zeros C $read_upper]

# A read of the register out of reset, in the cycle that loads read_data
set read_block  [gate dest_enable_read_block NAND2x1_ASAP7_75t_L A $cfg_run B $read_word]
set read_hit    [gate dest_enable_read       NOR2x1_ASAP7_75t_L A $read_block B $read_held_n]
set read_hit_n  [gate dest_enable_read_n     OR2x2_ASAP7_75t_L  A $read_block B $read_held_n]

# The old read value of this word is zero, so its bits are ORed in at each
# read_data register
for {set bit 0} {$bit < 16} {incr bit} {
  set name [config_flop read_data $bit]
  set old  [net_of $name D]
  move_pin $name D [gate dest_enable_read_data_$bit AO21x1_ASAP7_75t_SL A1 $read_hit A2 [lindex $enable $bit] B $old]
}

# SLVERR (bit 1) becomes OKAY for this word, in both responses
set name [config_flop read_response 1]
move_pin $name D [gate dest_enable_read_okay AND2x2_ASAP7_75t_L A [net_of $name D] B $read_hit_n]
set name [config_flop write_response 1]
move_pin $name D [gate dest_enable_write_okay AND2x2_ASAP7_75t_L A [net_of $name D] B $write_hit_n]

# ----------------------------------------------------------------------------
# Lookup mask in the ingress
# ----------------------------------------------------------------------------

# Each bitmap bit is formed by one gate that takes the group table's bit
# with the source port's, and is then buffered or inverted on to both
# stage 1 copies and to the unmapped test, which reads nothing else of the
# table. The mask goes right after that gate, so that all three take it
# and the late table path gains one gate. Where the gate gives the inverse
# of the bit, the register's QN (the inverse enable) is ORed in.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]
}

for {set bit 0} {$bit < 16} {incr bit} {
  set net [net_of [ingress_flop stage1_bitmap $bit] D]
  set inverted 0
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_repeater $driver]} {
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  set masked [new_net dest_enable_mask_${bit}_y]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      move_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $masked
    }
  }
  if {$inverted} {
    add dest_enable_mask_$bit OR2x4_ASAP7_75t_SL A $net B [lindex $enable_n $bit] Y $masked
  } else {
    add dest_enable_mask_$bit AND2x4_ASAP7_75t_SL A $net B [lindex $enable $bit] Y $masked
  }
}

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

source $flow_dir/change_place.tcl
global_connect
global_route -end_incremental

puts "change: [llength $added] cells added"
foreach item $rewired {
  puts "change: rewired [join $item { }]"
}

# The nets whose wires the detailed router replaces: every net of a new
# cell and every net that lost a pin
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach item $rewired {
  dict set touched [lindex $item 2] 1
}
set file [open $results/reports/6_1_change.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "change: [dict size $touched] nets to route again"

save_stage 6_1_change
estimate_parasitics -global_routing
report_stage_timing 6_1_change
report_change_paths 6_1_change
