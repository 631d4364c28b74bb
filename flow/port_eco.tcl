# ============================================================================
# port_eco.tcl
# Late port registers, on the routed database
# ============================================================================

# The trims of the clock tree stage can only delay a register, and they work
# on wires estimated from the placement. Routing leaves some gated branches
# later than that: in run 16 the ingress main gate's registers came out 23 to
# 25 ps after core_clk's mean at the slow corner, 8 ps short of sign-off's
# port band of 33.3 ps, against 14 ps in the clock tree stage. Here,
# on the extracted wires, each port register later than late_band has the
# first cell on its clock path that is not SLVT (a clock gate, or a delay
# buffer of the trims) swapped to SLVT. Every flavour of a cell has the same
# pins, so no wire changes. A cell is left as it is if it also clocks a port
# register earlier than early_guard, which the swap would move further out.
# The band leaves 8 ps of sign-off's for its extraction. A swap moves the
# gate's input registers earlier, which their input paths pay in setup: the
# ingress main gate's took 10 ps off ing_desc into main_desc in run 17
# at a band of 20 ps, where its registers lay at +23.2 ps.
set late_band   25
set early_guard 18
set late_passes 3

set port_eco_skip {core_clk scan_clk scan_en test_mode core_rst_n cfg_rst_n xlat_rst_n}

# Rising-edge arrival at a clock pin in the slow scene, midway between early
# and late, as the port budgets count it
proc eco_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Registers at the ends of port paths, by name, with their clock
proc eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $::port_eco_skip} {
      lappend inputs $port
    }
  }
  set found {}
  foreach {side ports point} [list -from $inputs endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $side $ports -scenes slow -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path $point]
      if {[catch {get_name [get_property $path ${point}_clock]} clock] || $clock eq "" ||
          [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(fakeram|fakeregfile|ICG)} [get_property $cell ref_name]]} {
        continue
      }
      dict set found [get_full_name $cell] $clock
    }
  }
  return $found
}

# Cells on a register's clock path, from the register up, through buffers
# and clock gates
proc eco_clock_cells {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set cells {}
  if {$inst eq "NULL"} {
    return $cells
  }
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 24 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      break
    }
    lappend cells $cell
    set iterm [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return $cells
}

proc speed_late_port_clocks {} {
  set registers [eco_port_registers]
  set paths {}
  dict for {name clock} $registers {
    dict set paths $name [eco_clock_cells $name]
  }
  set swapped_total 0
  for {set pass 0} {$pass < $::late_passes} {incr pass} {
    set means {}
    set offsets {}
    dict for {name clock} $registers {
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock slow]
      }
      set value [eco_arrival [sta::find_pin $name/CLK] $clock]
      if {$value ne ""} {
        dict set offsets $name [expr {$value - [dict get $means $clock]}]
      }
    }
    set worst_late 0.0
    set worst_early 0.0
    set late {}
    set early {}
    dict for {name gap} $offsets {
      set worst_late [expr {max($worst_late, $gap)}]
      set worst_early [expr {min($worst_early, $gap)}]
      if {$gap > $::late_band} {
        lappend late $name
      }
      # The divider flops take the root's edge on purpose and clock no one
      if {$gap < -$::early_guard && $gap > -100} {
        foreach cell [dict get $paths $name] {
          dict set early [$cell getName] 1
        }
      }
    }
    puts [format "late port clocks pass %d: %d port registers, %d later than %d ps, worst %.1f and %.1f ps" \
      $pass [dict size $offsets] [llength $late] $::late_band $worst_late $worst_early]
    if {![llength $late]} {
      break
    }

    set chosen {}
    foreach name $late {
      foreach cell [dict get $paths $name] {
        set master [[$cell getMaster] getName]
        if {[regexp {_ASAP7_75t_SL$} $master]} {
          continue
        }
        if {![dict exists $early [$cell getName]]} {
          dict set chosen [$cell getName] [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
        }
        break
      }
    }
    set swapped 0
    dict for {name master} $chosen {
      if {[replace_cell $name $master]} {
        incr swapped
        puts "late port clocks: $name to $master"
      }
    }
    incr swapped_total $swapped
    if {!$swapped} {
      break
    }
  }
  puts "late port clocks: $swapped_total cells swapped to SLVT"
}
