# ============================================================================
# pdn.tcl
# Rails, straps and the M8/M9 bump mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# Pads of 16 um stand in columns 50 um apart, centred on the die, with the
# outer columns 5 um or more from its edges. Rows are 25 um apart and
# alternate VDD and VSS, so each rail has a bump every 50 um both ways and the
# two are offset by 25 um. Every column carries both rails: with the rails in
# alternate columns, one rail had no pad near the east edge and the other
# none near the west, and the cache macros in those corners dropped 4.4% at
# sign-off.
set bump_pitch 50.0
set bump_step  25.0
set bump_pad   16.0
set bump_edge  5.0
set bump_columns [expr {int(floor(($die_w - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor(($die_h - 2 * $bump_edge) / $bump_step)) + 1}]
set bump_x0 [expr {($die_w - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_h - ($bump_rows - 1) * $bump_step) / 2}]

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# The M8 and M9 straps are as wide as M8 allows (2 um), and each rail has
# one every 6.25 um, the two rails alternating. Two VDD straps then lie
# under every VDD pad and three VSS straps under every VSS pad. The floorplan's
# IR estimate sized them (see the run record of the grid).
set mesh_pitch 6.25
set mesh_width 2.0
set m7_width   0.544
set m7_pitch   10.8

# Strap offsets count from the core's corner to the strap's centre line.
proc mesh_offset {centre origin} {
  expr {fmod($centre - $origin + 100 * $::mesh_pitch, $::mesh_pitch)}
}
set m9_offset [mesh_offset [expr {$bump_x0 - $mesh_pitch / 2}] $core_lx]
set m8_offset [mesh_offset [expr {$bump_y0 - $mesh_pitch / 2}] $core_ly]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

# Cut pitches above M6 keep the via arrays to the rule deck's spacing, which
# the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Macro supply pins are M4 bars across the whole macro; the core's M5 straps
# cross them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# The header macros draw their current from bars 96 nm wide and 8.3 um long,
# which the core's 5.4 um strap pitch crossed once or twice. In run 12 the
# centre one read 16.1 mV of drop against 12.5 mV at the cells beside it, so
# their own grid crosses every bar five times, clear of the pin edges.
# With no halo the rows beside them keep the core's straps: a halo of 1 um
# left the rail just above each macro with no via up.
define_pdn_grid -name header_macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid header_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 2.4 \
  -number_of_straps 5
add_pdn_connect -grid header_macros -layers {M4 M5}
add_pdn_connect -grid header_macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump list and feed points
# ----------------------------------------------------------------------------

# Sign-off feeds each rail at points on its own M9 straps under each pad:
# three along every strap that lies wholly under the pad. Both lists are
# written from the built grid, so they follow the outline.
proc m9_straps {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
  lsort -unique $centres
}

file mkdir $results/reports
set bumps   [open $results/reports/bumps.txt w]
set sources [open $results/reports/power_sources.toml w]
puts $bumps "# net x_um y_um (pad centres, ${bump_pad} um pads)"
puts $sources "# Written by the floorplan from its grid: feed points under the bump pads"
set points {VDD {} VSS {}}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set net [expr {$j % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_step}]
    puts $bumps [format "%s %.3f %.3f" $net $x $y]
    foreach strap [dict get $straps $net] {
      lassign $strap low high
      if {$low >= $x - $bump_pad / 2 && $high <= $x + $bump_pad / 2} {
        foreach offset {-6 0 6} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] [expr {$y + $offset}]]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![llength [dict get $points $net]]} {
    error "pdn: no $net strap lies under a $net pad"
  }
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $bumps
close $sources
