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

# Pads of 16 um sit every 25 um along each axis, centred on the die. VDD
# takes the sites with both indexes even and VSS those with both odd, so each
# rail has a bump every 50 um and the two are offset by 25 um.
set bump_step  25.0
set bump_pad   16.0
set bump_count_x [expr {int(floor(($die_w - $bump_pad) / $bump_step)) + 1}]
set bump_count_y [expr {int(floor(($die_h - $bump_pad) / $bump_step)) + 1}]
set bump_x0 [expr {($die_w - ($bump_count_x - 1) * $bump_step) / 2}]
set bump_y0 [expr {($die_h - ($bump_count_y - 1) * $bump_step) / 2}]

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# Widths of the mesh come from the floorplan's IR estimate, which held the
# drop of each rail to 1.6% of the supply. Each rail's mesh straps repeat
# every 12.5 um, so a VDD strap runs through every VDD pad centre and two VSS
# straps pass 6.25 um either side of every VSS pad centre.
set mesh_pitch 12.5
set mesh_width 2.0
set m7_width   0.544
set m7_pitch   10.8

# Strap offsets count from the core's corner, to the strap's edge.
proc mesh_offset {centre origin} {
  expr {fmod($centre - $origin - $::mesh_width / 2 + 10 * $::mesh_pitch, $::mesh_pitch)}
}
set m9_offset [mesh_offset $bump_x0 $core_lx]
set m8_offset [mesh_offset $bump_y0 $core_ly]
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
for {set i 0} {$i < $bump_count_x} {incr i} {
  for {set j 0} {$j < $bump_count_y} {incr j} {
    if {$i % 2 == 0 && $j % 2 == 0} {
      set net VDD
    } elseif {$i % 2 == 1 && $j % 2 == 1} {
      set net VSS
    } else {
      continue
    }
    set x [expr {$bump_x0 + $i * $bump_step}]
    set y [expr {$bump_y0 + $j * $bump_step}]
    puts $bumps [format "%s %.3f %.3f" $net $x $y]
    foreach strap [m9_straps $net] {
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
