# ============================================================================
# check_views.tcl
# Block Liberty against the routed netlist's port timing
# ============================================================================

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set view    ${mode}_$corner
set views   $::env(VIEWS)
set out_dir $::env(VIEW_OUT)
set model   [file join $::env(VIEW_LIB_DIR) ${design}_$view.lib]

# One port of each interface and direction, compared as setup and hold
# requirements at the inputs and as clock-to-output at the outputs
switch -- $mode {
  func {
    set clock   core_clk
    set inputs  {ing_valid copy_ready xlat_rsp_valid axi_awaddr[2]}
    set outputs {ing_ready copy_valid xlat_req_valid axi_rdata[0]}
    set untied  {}
  }
  shift {
    # Shift mode creates scan_clk alone and times every scan port on it, so
    # one chain's input and output and scan_en are compared on scan_clk.
    set clock   scan_clk
    set inputs  {scan_in[0] scan_en}
    set outputs {scan_out[0]}

    # The kit's clock gate has an unconditional rise arc from CLK to GCLK
    # and fall arcs under ENA + SE. With test_mode tied, SE is 1 and the
    # timer drops the rise arc, so no rising flop behind a gate is clocked.
    # The layout is therefore read with test_mode free. Shift defines
    # scan_clk alone, so the test clock muxes still pass only scan_clk.
    set untied  {test_mode}
  }
  default {
    error "check_views: no ports for mode $mode"
  }
}

# Both readings use the same clock, slew and load, so they differ only by
# table interpolation and by the merging of many endpoints into one arc,
# a few ps. 10 ps is half the core_clk setup uncertainty: a view that is
# off by less moves no chip-level port path by more than that margin.
set tolerance_ps 10.0

# The constraints' load on every output
set port_load_ff 4.0

set failures 0
set passes   0
set skipped  0

proc result {name ok figure} {
  puts [format "%-34s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {$ok} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc not_compared {name reason} {
  puts [format "%-34s %s" $name "not compared: $reason"]
  incr ::skipped
}

proc finish {} {
  puts "check-views timing $::view: $::passes passed, $::failures failed, $::skipped not compared"
  exit [expr {$::failures ? 1 : 0}]
}

# Worst slack of the paths through one port, empty if none is timed. The
# paths are sorted across groups, since a port whose paths reach registers
# of two clocks has a group for each.
proc port_slack {port delay_type} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay_type -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay_type -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup and hold requirements at an input, clock-to-output at an output,
# from a clock edge at the mode's clock pin. An arc without a timed path
# is left empty.
proc port_figures {ports period} {
  set figures {}
  foreach port $ports {
    if {[llength [get_ports -quiet $port]] != 1} {
      error "no port $port"
    }
    set late  [port_slack $port max]
    set early [port_slack $port min]
    if {[get_property [get_ports $port] direction] eq "input"} {
      dict set figures "$port setup" [expr {$late eq "" ? "" : $period - $late}]
      dict set figures "$port hold"  [expr {$early eq "" ? "" : -$early}]
    } else {
      dict set figures "$port max" [expr {$late eq "" ? "" : $period - $late}]
      dict set figures "$port min" $early
    }
  }
  return $figures
}

# Port delays of 0 ps on the mode's clock, so that the slack of a port path
# is its own arc, and no uncertainty
proc port_context {inputs outputs} {
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay  0 -clock $::clock [get_ports $inputs]
  set_output_delay 0 -clock $::clock [get_ports $outputs]
  set_load $::port_load_ff [get_ports $outputs]
}

# ----------------------------------------------------------------------------
# Timing model, in a wrapper of its own
# ----------------------------------------------------------------------------

# The model is read before the netlist, whose module of the same name would
# otherwise take the wrapper's instance.
if {[catch {read_liberty $model} message] || [llength [get_lib_cells -quiet */$design]] != 1} {
  result "liberty $view" 0 "cannot read $design from $model: $message"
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
set wrapper [file join $out_dir view_top_$view.v]
set file [open $wrapper w]
puts $file "module view_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design view_top
# A view written for another mode or corner still links, so its library
# name is held to the file's.
set linked [get_property [get_cells u_block] liberty_cell]
set library [get_name [$cell liberty_library]]
result "liberty $view" [expr {$linked ne "NULL" && $library eq "${design}_$view"}] \
  "$library/[get_name $cell], [llength $names] ports"

# The clock period of the mode's hand-off constraints. The pin clock is
# propagated, so the model's own tree stays in its arcs.
set constraints_file $views/${design}_$mode.sdc
if {[catch {open $constraints_file} file]} {
  result "constraints $view" 0 $file
  finish
}
set constraints [read $file]
close $file
if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $constraints -> period]} {
  result "constraints $view" 0 "no $clock in $constraints_file"
  finish
}
create_clock -name $clock -period $period [get_ports $clock]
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
  result "liberty $view" 0 $from_model
  finish
}

# ----------------------------------------------------------------------------
# Routed netlist with its parasitics and constraints
# ----------------------------------------------------------------------------

# The corner's cell libraries, as the Makefile exports them
set cell_libs [string toupper $corner]_LIB_FILES
if {![info exists ::env($cell_libs)] || [llength $::env($cell_libs)] == 0} {
  result "link $view" 0 "no $cell_libs"
  finish
}
foreach lib [concat $::env($cell_libs) $::env(MACRO_LIBS)] {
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
result "link $view" [expr {[dict size $unresolved] == 0 && $timed > 0}] \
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
  result "parasitics $view" [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded drivers without full parasitics [lrange $loaded 0 3], $dangling without a load"
} else {
  result "parasitics $view" 0 "unread annotation report: [string range [string trim $annotation] 0 200]"
}

# Ports that the mode's constraints tie to a constant
set case_line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]}
set held {}
foreach {-> value port} [regexp -all -inline -line $case_line $constraints] {
  dict set held $port $value
}

# The hand-off constraints without their port delays, which the timer
# cannot replace once they name a reference pin, and without the mode's
# untied case analysis
set filtered [file join $out_dir ${design}_${mode}_clocks_$corner.sdc]
set file [open $filtered w]
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
    continue
  }
  if {[regexp $case_line $line -> value port] && $port in $untied} {
    puts [format "%-34s %s" "constraints $view" "$port untied in the layout reading"]
    continue
  }
  puts $file $line
}
close $file
read_sdc $filtered
port_context $inputs $outputs
if {[catch {port_figures [concat $inputs $outputs] $period} from_layout]} {
  result "layout $view" 0 $from_layout
  finish
}

# ----------------------------------------------------------------------------
# Agreement
# ----------------------------------------------------------------------------

# An arc missing on both sides is only accepted at a held port
dict for {item layout_ps} $from_layout {
  set model_ps [dict get $from_model $item]
  set name "$view [lindex $item 0] [lindex $item 1]"
  if {$model_ps ne "" && $layout_ps ne ""} {
    set difference [expr {$model_ps - $layout_ps}]
    result $name [expr {abs($difference) <= $tolerance_ps}] \
      [format "liberty %7.1f ps, layout %7.1f ps, difference %+6.1f ps" $model_ps $layout_ps $difference]
  } elseif {$model_ps eq "" && $layout_ps eq "" && [dict exists $held [lindex $item 0]]} {
    not_compared $name "held at [dict get $held [lindex $item 0]] by set_case_analysis, so neither liberty nor layout times it"
  } else {
    set figures [lmap value [list $model_ps $layout_ps] {
      expr {$value eq "" ? "none" : [format "%.1f ps" $value]}
    }]
    result $name 0 "liberty [lindex $figures 0], layout [lindex $figures 1]"
  }
}

finish
