# ============================================================================
# check_views.tcl
# Block Liberty against the routed netlist's port timing
# ============================================================================

set design  $::env(DESIGN)
set corner  $::env(CORNER)
set views   $::env(VIEWS)
set out_dir $::env(VIEW_OUT)
set model   [file join $::env(VIEW_LIB_DIR) ${design}_func_$corner.lib]

# One port of each interface and direction, compared as setup and hold
# requirements at the inputs and as clock-to-output at the outputs
set inputs  {ing_valid copy_ready xlat_rsp_valid axi_awaddr[2]}
set outputs {ing_ready copy_valid xlat_req_valid axi_rdata[0]}

# Both readings use the same clock, slew and load, so they differ only by
# table interpolation and by the merging of many endpoints into one arc,
# a few ps. 10 ps is half the core_clk setup uncertainty: a view that is
# off by less moves no chip-level port path by more than that margin.
set tolerance_ps 10.0

# The constraints' load on every output
set port_load_ff 4.0

set failures 0
set passes   0

proc result {name ok figure} {
  puts [format "%-26s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {$ok} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc finish {} {
  puts "check-views timing $::corner: $::passes passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# Worst slack of the paths through one port, or an error if none is timed
proc port_slack {port delay_type} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay_type -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay_type -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "no $delay_type path through $port"
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup and hold requirements at an input, clock-to-output at an output,
# from a clock edge at the core_clk pin
proc port_figures {ports period} {
  set figures {}
  foreach port $ports {
    set late  [port_slack $port max]
    set early [port_slack $port min]
    if {[get_property [get_ports $port] direction] eq "input"} {
      dict set figures "$port setup" [expr {$period - $late}]
      dict set figures "$port hold"  [expr {-$early}]
    } else {
      dict set figures "$port max" [expr {$period - $late}]
      dict set figures "$port min" $early
    }
  }
  return $figures
}

# Port delays of 0 ps on core_clk, so that the slack of a port path is its
# own arc, and no uncertainty
proc port_context {inputs outputs} {
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay  0 -clock core_clk [get_ports $inputs]
  set_output_delay 0 -clock core_clk [get_ports $outputs]
  set_load $::port_load_ff [get_ports $outputs]
}

# ----------------------------------------------------------------------------
# Timing model, in a wrapper of its own
# ----------------------------------------------------------------------------

# The model is read before the netlist, whose module of the same name would
# otherwise take the wrapper's instance.
if {[catch {read_liberty $model} message] || [llength [get_lib_cells -quiet */$design]] != 1} {
  result "liberty $corner" 0 "cannot read $design from $model: $message"
  finish
}
set cell [lindex [get_lib_cells */$design] 0]

set names {}
set declarations {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  }
  lappend names [$port name]
  lappend declarations "  $direction $range [$port name];"
}
$ports finish

file mkdir $out_dir
set wrapper [file join $out_dir view_top_$corner.v]
set file [open $wrapper w]
puts $file "module view_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design view_top
set linked [get_property [get_cells u_block] liberty_cell]
result "liberty $corner" [expr {$linked ne "NULL"}] "[get_full_name $cell], [llength $names] ports"

# The core_clk period of the hand-off constraints. The pin clock is
# propagated, so the model's own tree stays in its arcs.
set file [open $views/${design}_func.sdc]
set constraints [read $file]
close $file
if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $constraints -> period]} {
  result "constraints $corner" 0 "no core_clk in $views/${design}_func.sdc"
  finish
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
port_context $inputs $outputs

# The chip times the model under the block's own global derates. They reach
# its delay arcs, and its setup and hold arcs already hold them.
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
    eval $line
  }
}
if {[catch {port_figures [concat $inputs $outputs] $period} from_model]} {
  result "liberty $corner" 0 $from_model
  finish
}

# ----------------------------------------------------------------------------
# Routed netlist with its parasitics and constraints
# ----------------------------------------------------------------------------

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# Cells that the kit gives no timing view are allowed only if their LEF
# class makes them physical (fill, decap, tap) and they connect nothing.
set physical {}
foreach lef $::env(CELL_LEFS) {
  set file [open $lef]
  set text [read $file]
  close $file
  foreach {-> master class} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+CORE\s+(SPACER|WELLTAP)} $text] {
    lappend physical $master
  }
}
set timed 0
set macros 0
set physical_count 0
set unresolved {}
foreach instance [get_cells *] {
  set lib_cell [get_property $instance liberty_cell]
  set master [get_property $instance ref_name]
  if {$lib_cell ne "NULL"} {
    incr timed
    if {$master in $::env(MACROS)} {
      incr macros
    }
  } elseif {$master in $physical && [llength [get_pins -quiet -of_objects $instance]] == 0} {
    incr physical_count
  } else {
    dict incr unresolved $master
  }
}
result "link $corner" [expr {[dict size $unresolved] == 0 && $timed > 0}] \
  "$timed timed instances ($macros macros), $physical_count physical-only, [tcl::mathop::+ 0 {*}[dict values $unresolved]] unresolved [lrange [dict keys $unresolved] 0 3]"

read_spef $views/$design.spef

# A driver without parasitics counts only if its net has a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers(.*)Found (\d+) partially unannotated drivers(.*)} \
       $annotation -> none none_list partial partial_list]} {
  set loaded {}
  set dangling 0
  foreach name [regexp -all -inline {\S+/\S+} "$none_list $partial_list"] {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  result "parasitics $corner" [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded drivers without full parasitics [lrange $loaded 0 3], $dangling without a load"
} else {
  result "parasitics $corner" 0 "unread annotation report: [string range [string trim $annotation] 0 200]"
}

# The hand-off constraints without their port delays, which the timer
# cannot replace once they name a reference pin
set filtered [file join $out_dir ${design}_func_clocks_$corner.sdc]
set file [open $filtered w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $filtered
port_context $inputs $outputs
if {[catch {port_figures [concat $inputs $outputs] $period} from_layout]} {
  result "layout $corner" 0 $from_layout
  finish
}

# ----------------------------------------------------------------------------
# Agreement
# ----------------------------------------------------------------------------

dict for {item layout_ps} $from_layout {
  set model_ps [dict get $from_model $item]
  set difference [expr {$model_ps - $layout_ps}]
  result "$corner [lindex $item 0] [lindex $item 1]" [expr {abs($difference) <= $tolerance_ps}] \
    [format "liberty %7.1f ps, layout %7.1f ps, difference %+6.1f ps" $model_ps $layout_ps $difference]
}

finish
