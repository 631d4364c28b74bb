# ============================================================================
# floorplan.tcl
# Outline, macro rows, pins, taps, power grid and scan flops
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_down {value step} { expr {floor(double($value) / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Core size from the netlist
# ----------------------------------------------------------------------------

# Every flop counts at the area of its scan twin, because the swap to SDFH*
# follows the floorplan. Macros count whole.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_[lindex $vt_tags 0]]
set scan_area   [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]

set cell_area  0.0
set flop_count 0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + max($area, $scan_area)}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze from 63% utilization of the frozen
# netlist in a 1.6:1 rectangle (specification, floorplan section). It stays
# put from here, and the utilization it gives is reported.
set core_w 310.176
set core_h 194.400
set margin 1.08
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%% with flops at scan area" \
  $core_w $core_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_w}]
set core_uy [expr {$margin + $core_h}]

# ----------------------------------------------------------------------------
# Translation cache macros
# ----------------------------------------------------------------------------

# Each slice's two ways face a shared channel: way 0 mirrored on the west,
# way 1 upright on the east, so both pin edges look into the channel.
set halo 1.0

set ways {}
set header_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {slice[^0-9]*([0-9]+)} $name -> slice] && [regexp {way[^0-9]*([0-9]+)} $name -> way]} {
    dict set ways $slice $way $inst
  } else {
    lappend header_macros $inst
  }
}
if {[dict size $ways] != 16} {
  error "floorplan: found [dict size $ways] slices of cache macros, expected 16"
}

set ram      [[dict get $ways 0 0] getMaster]
set ram_w    [um [$ram getWidth]]
set ram_h    [um [$ram getHeight]]
set pair_gap [expr {2 * $halo}]

# The power grid's M5 straps come in VDD and VSS pairs every 5.4 um. A pair
# just in front of a pin edge takes the vias that the pins' M4 wires need to
# turn; next to the register files it left some 300 shorts and spacing
# faults on M4. So every pin edge stands on this grid: a west-facing edge
# 0.31 um west of a pair, an east-facing edge 0.5 um east of one, each time
# with the pair under the macro and 5 um clear in front of the pins.
set m5_pitch     5.4
set m5_offset    0.300
set west_pins_at -0.310
set east_pins_at  0.502
proc strap {k} { expr {$::core_lx + $::m5_offset + $k * $::m5_pitch} }
proc strap_index {x} { expr {int(round(($x - $::core_lx - $::m5_offset) / $::m5_pitch))} }

# A pair is placed by the strap k at way 0's pin edge; way 1's pins face the
# next strap, so the channel is 4.59 um.
set channel [expr {$m5_pitch + $west_pins_at - $east_pins_at}]
set pair_w  [expr {2 * $ram_w + $channel}]
if {$channel < 4.5} {
  error "floorplan: pin channel of $channel um"
}

# Macro origins go on the M4 track pitch, which puts every signal pin on a
# track, and inside the core.
proc place_pair {slice k y} {
  if {$y < ($::core_ly + $::core_uy) / 2} {
    set y [snap_up $y 0.048]
  } else {
    set y [snap_down $y 0.048]
  }
  set west [dict get $::ways $slice 0]
  set east [dict get $::ways $slice 1]
  set x_west [expr {[strap $k] + $::east_pins_at - $::ram_w}]
  set x_east [expr {[strap [expr {$k + 1}]] + $::west_pins_at}]
  place_macro -macro_name [$west getName] -location [list $x_west $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  dict set ::slice_x $slice [expr {$x_west + $::pair_w / 2}]
}

# Strap indexes of the westmost and eastmost pairs inside the core, and the
# step between pairs that leaves the halos free
set k_first [strap_index [expr {$core_lx + $ram_w - $east_pins_at}]]
while {[strap $k_first] + $east_pins_at - $ram_w < $core_lx} {
  incr k_first
}
set k_last [strap_index [expr {$core_ux - $ram_w - $west_pins_at}]]
while {[strap [expr {$k_last + 1}]] + $west_pins_at + $ram_w > $core_ux} {
  incr k_last -1
}
set k_step [expr {int(ceil(($pair_w + $pair_gap) / $m5_pitch))}]

# As many pairs as fit go in each edge row. The rest go to the ends of the
# centre band, taken from the row's ends in turn.
set fit [expr {min(8, ($k_last - $k_first) / $k_step + 1)}]
if {$fit < 4} {
  error "floorplan: only $fit cache pairs fit in a row of $core_w um"
}

set north_row    {0 1 2 3 4 5 6 7}
set south_row    {8 9 10 11 12 13 14 15}
set north_centre {}
set south_centre {}
for {set k 0} {$k < 8 - $fit} {incr k} {
  if {$k % 2 == 0} {
    lappend north_centre [list east [lindex $north_row end]]
    set north_row [lrange $north_row 0 end-1]
    lappend south_centre [list west [lindex $south_row 0]]
    set south_row [lrange $south_row 1 end]
  } else {
    lappend north_centre [list west [lindex $north_row 0]]
    set north_row [lrange $north_row 1 end]
    lappend south_centre [list east [lindex $south_row end]]
    set south_row [lrange $south_row 0 end-1]
  }
}

# Edge rows spread over the whole width, first and last pairs at the ends
set spare [expr {$k_last - $k_first - ($fit - 1) * $k_step}]
set slice_x {}
foreach row [list $north_row $south_row] y [list [expr {$core_uy - $ram_h}] $core_ly] {
  foreach slice $row i [lsearch -all $row *] {
    set extra [expr {$fit > 1 ? int(round(double($i) * $spare / ($fit - 1))) : 0}]
    place_pair $slice [expr {$k_first + $i * $k_step + $extra}] $y
  }
}

# Centre band ends: north slices in its upper half, south slices in its lower
set band_top    [expr {$core_uy - $ram_h - $pair_gap}]
set band_bottom [expr {$core_ly + $ram_h + $pair_gap}]
if {$band_top - $band_bottom < 2 * $ram_h + $pair_gap && [llength $north_centre]} {
  error "floorplan: centre band of [expr {$band_top - $band_bottom}] um holds no two cache pairs"
}
foreach {placements y} [list $north_centre [expr {$band_top - $ram_h}] $south_centre $band_bottom] {
  set end_count {east 0 west 0}
  foreach placement $placements {
    lassign $placement side slice
    set i [dict get $end_count $side]
    dict incr end_count $side
    if {$side eq "west"} {
      place_pair $slice [expr {$k_first + $i * $k_step}] $y
    } else {
      place_pair $slice [expr {$k_last - $i * $k_step}] $y
    }
  }
}

# ----------------------------------------------------------------------------
# Header buffer macros
# ----------------------------------------------------------------------------

# The header store sits beside the arbiter, at the centroid of the head
# registers. These sit at the inner end of each slice column, on the centre
# line, so the centroid is the mean column position.
set head_x 0.0
dict for {slice x} $slice_x {
  set head_x [expr {$head_x + $x / 16.0}]
}
set head_y [expr {($core_ly + $core_uy) / 2}]

# Each register file brings over 200 pins to one edge at 0.144 um, and the
# M4 wires that leave them need room on that side before they can turn: a
# file whose pins faced another file's back across 4.5 or 12 um left some 600
# shorts and spacing faults on M4 at its pins. So the last file is mirrored,
# its pins facing east, and sits back to back with the middle one; the first
# faces west, and the middle one faces a channel of 20 um. The pin sides also
# keep cells 3 um off. That keep-out is soft, since the rows there hold the
# taps and end caps of the row pieces. Pin edges stand on the strap grid as
# the cache macros' do.
set header_channel 20.0
set header_keepout 3.0
set regfile   [[lindex $header_macros 0] getMaster]
set regfile_w [um [$regfile getWidth]]
set regfile_h [um [$regfile getHeight]]
set count     [llength $header_macros]
set span      [expr {$count * $regfile_w + ($count - 2) * $header_channel + $pair_gap}]
set x         [expr {$head_x - $span / 2}]
set bottom    [snap_down [expr {$head_y - $regfile_h / 2}] 0.048]
set k 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $header_macros] {
  set orient [expr {$k == $count - 1 ? "MY" : "R0"}]
  if {$orient eq "R0"} {
    set pins_at $west_pins_at
    set offset  0.0
  } else {
    set pins_at $east_pins_at
    set offset  $regfile_w
  }
  set index [strap_index [expr {$x + $offset - $pins_at}]]
  while {[strap $index] + $pins_at - $offset < $x} {
    incr index
  }
  set left [expr {[strap $index] + $pins_at - $offset}]
  place_macro -macro_name [$inst getName] -orientation $orient -exact -location [list $left $bottom]
  $inst setPlacementStatus FIRM
  if {$orient eq "R0"} {
    set keep [list [expr {$left - $header_keepout}] $left]
  } else {
    set keep [list [expr {$left + $regfile_w}] [expr {$left + $regfile_w + $header_keepout}]]
  }
  create_blockage -soft -region [list [lindex $keep 0] [expr {$bottom - $halo}] \
    [lindex $keep 1] [expr {$bottom + $regfile_h + $halo}]]
  incr k
  set x [expr {$left + $regfile_w + ($k == $count - 1 ? $pair_gap : $header_channel)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins stay clear of the macros against those edges, so each
# edge gets the longest stretch free of macros. North and south pins sit on
# M5 and M7 and route over the macro rows, which block only M1 to M4.
proc free_stretch {edge} {
  set spans {}
  foreach inst $::macros {
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ux [um [$box xMax]]
    if {($edge eq "left" && $lx < $::core_lx + 1) || ($edge eq "right" && $ux > $::core_ux - 1)} {
      lappend spans [list [expr {[um [$box yMin]] - $::halo}] [expr {[um [$box yMax]] + $::halo}]]
    }
  }
  set best {0 0}
  set start 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$::die_h - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $::die_h]
  }
  lassign $best low high
  return [format "%s:%.2f-%.2f" $edge [expr {$low + 2}] [expr {$high - 2}]]
}

set north_pins [get_ports {xlat_* axi_* core_clk div_sync *_rst_n}]
set south_pins [get_ports {scan_* test_mode}]
set_io_pin_constraint -pin_names [get_ports ing_*]  -region [free_stretch left]
set_io_pin_constraint -pin_names [get_ports copy_*] -region [free_stretch right]
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut one halo away from every macro, which keeps cells off the
# macro edges.
set tap TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

file mkdir $results/reports
set record [open $results/reports/floorplan.rpt w]
puts $record [format "cells_area_scan_um2   %.1f" $cell_area]
puts $record [format "flops                 %d"   $flop_count]
puts $record [format "macro_area_um2        %.1f" $macro_area]
puts $record [format "core_um               %.3f x %.3f" $core_w $core_h]
puts $record [format "die_um                %.3f x %.3f" $die_w $die_h]
puts $record [format "utilization           %.4f" [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $record [format "pairs_per_edge_row    %d" $fit]
puts $record [format "centre_band_pairs     %s" [concat $north_centre $south_centre]]
puts $record [format "head_centroid_um      %.2f %.2f" $head_x $head_y]
close $record

stage_hook floorplan
save_stage 2_floorplan
