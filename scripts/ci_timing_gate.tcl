# ============================================================================
# ci_timing_gate.tcl
# Routed setup and hold of one mode and corner
# ============================================================================

set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views of the corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the divided clocks' latency
# mixes corners and hides hold misses
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
file delete $report

switch -- $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "timing gate: no libraries for corner $corner" }
}
switch -- $mode {
  func    { set sdc_files $::env(FUNC_SDC) }
  shift   { set sdc_files $::env(SHIFT_SDC) }
  default { error "timing gate: no constraints for mode $mode" }
}

# The clock gates' fall arc from CLK to GCLK holds only while enabled (ENA
# or SE). With SE held at 1 in shift the timer then drops the gate's rise
# arc as well, no rising edge reaches the gated registers and their checks
# vanish without a warning. The libraries are read from copies without
# that condition, as sign-off does.
set copies [file rootname $report].liberty
file delete -force $copies
file mkdir $copies
foreach lib $libs {
  set file [open $lib rb]
  set text [read $file]
  close $file
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$count == 0} {
    read_liberty $lib
    continue
  }
  set copy $copies/[file rootname [file tail [string map {.gz ""} $lib]]].lib
  set file [open $copy wb]
  puts -nonewline $file $text
  close $file
  puts "timing gate: $count clock gate arcs made unconditional in $copy"
  read_liberty $copy
}

# The macros have a typical view only, which serves both corners under the
# doubled derate of the constraints
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set def $::env(DEF)
read_def $def

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The parasitics are the stage's own extraction. The port budgets take
# their reference register from the extracted clock arrivals, so the SPEF is
# read before the constraints. It is read again after them, because a load
# set by the constraints is timed wrongly until then.
set spef $::env(SPEF)
set ::clock_tree_built 1
read_spef $spef
foreach sdc $sdc_files {
  read_sdc $sdc
}
read_spef $spef

# Drivers without parasitics. Unread inputs and unused tie outputs drive a
# net with no load and no wire, and are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $text -> count names partial partial_names]
    || [llength [set names [regexp -all -inline {\S+} $names]]] != $count
    || [llength [regexp -all -inline {\S+} $partial_names]] != $partial} {
  error "timing gate: unexpected annotation report: $text"
}
set block [ord::get_db_block]
set unannotated {}
foreach name $names {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  } else {
    set net [get_nets -of_objects [get_pins $name]]
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
puts "timing gate: $count drivers without parasitics, [llength $unannotated] of them with loads,\
  $partial partly without [lrange $unannotated 0 4]"

# Endpoints with no check, which a lost clock edge would leave by the
# thousand. The raw resets' synchronizer inputs are bounded by set_max_delay
# alone and count as constrained. Past a thousand the names are not looked
# at, since the gate fails anyway.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set endpoints [lrange [split [string trim $text] \n] 1 end]
if {$text eq ""} {
  set endpoints {}
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $text -> count]
          || [llength $endpoints] != $count} {
  error "timing gate: unexpected endpoint report: [string range $text 0 200]"
}
set unconstrained {}
foreach name $endpoints {
  set name [string trim $name]
  if {[llength $endpoints] > 1000} {
    lappend unconstrained $name
    continue
  }
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports $name]
  }
  if {![llength [find_timing_paths -path_delay max -to $object]]} {
    lappend unconstrained $name
  }
}
puts "timing gate: [llength $endpoints] endpoints without a clocked check,\
  [llength $unconstrained] of them unbounded [lrange $unconstrained 0 4]"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# A figure beyond a microsecond means no constrained path at all, which
# is written as a dash so that the report fails
proc worst {delay} {
  set slack [worst_slack -$delay]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6 || ![llength $paths]} {
    return [list - - 0]
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  return [list [format %.3f $slack] $endpoint [sta::endpoint_violation_count $delay]]
}

lassign [worst max] setup setup_endpoint setup_misses
lassign [worst min] hold hold_endpoint hold_misses

report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 \
  > [file rootname $report].paths
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 \
  >> [file rootname $report].paths

set file [open $report w]
puts $file [format "%-12s %s" mode $mode]
puts $file [format "%-12s %s" corner $corner]
puts $file [format "%-12s %s" def $def]
puts $file [format "%-12s %s" spef $spef]
puts $file [format "%-12s %s %s" unannotated [llength $unannotated] $partial]
puts $file [format "%-12s %s" unconstrained [llength $unconstrained]]
puts $file [format "%-12s %s %s %s" setup_ps $setup $setup_misses $setup_endpoint]
puts $file [format "%-12s %s %s %s" hold_ps $hold $hold_misses $hold_endpoint]
close $file
puts "timing gate: $mode $corner setup $setup ps ($setup_misses failing) hold $hold ps ($hold_misses failing)"
