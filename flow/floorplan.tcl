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

set utilization 0.63
set aspect      1.6
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Width on a multiple of eight sites and of the M5 pitch, height on a
# multiple of eight rows
set core_w [snap [expr {sqrt($core_area * $aspect)}] 0.432]
set core_h [snap [expr {$core_area / $core_w}] 2.16]
set margin 1.08
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]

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
set channel 4.5
set halo    1.0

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
set east_at  [snap_up [expr {$ram_w + $channel}] 0.216]
set pair_w   [expr {$east_at + $ram_w}]
set pair_gap [expr {2 * $halo}]

# Macro origins go on the M4 track pitch, which puts every signal pin on a
# track, and inside the core.
proc place_pair {slice x y} {
  set x [snap_down $x 0.216]
  if {$y < ($::core_ly + $::core_uy) / 2} {
    set y [snap_up $y 0.048]
  } else {
    set y [snap_down $y 0.048]
  }
  set west [dict get $::ways $slice 0]
  set east [dict get $::ways $slice 1]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x_east [expr {$x + $::east_at}]
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  dict set ::slice_x $slice [expr {$x + $::pair_w / 2}]
}

# As many pairs as fit go in each edge row. The rest go to the ends of the
# centre band, taken from the row's ends in turn.
set fit [expr {min(8, int(floor(($core_w + $pair_gap) / ($pair_w + $pair_gap))))}]
if {$fit < 4} {
  error "floorplan: only $fit cache pairs fit in a row of $core_w um"
}

set north_row    {0 1 2 3 4 5 6 7}
set south_row    {8 9 10 11 12 13 14 15}
set centre_east  {}
set centre_west  {}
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

set row_gap [expr {$fit > 1 ? ($core_w - $fit * $pair_w) / ($fit - 1) : 0}]
set slice_x {}
foreach slice $north_row k [lsearch -all $north_row *] {
  place_pair $slice [expr {$core_lx + $k * ($pair_w + $row_gap)}] [expr {$core_uy - $ram_h}]
}
foreach slice $south_row k [lsearch -all $south_row *] {
  place_pair $slice [expr {$core_lx + $k * ($pair_w + $row_gap)}] $core_ly
}

# Centre band ends: north slices in its upper half, south slices in its lower
set band_top    [expr {$core_uy - $ram_h - $pair_gap}]
set band_bottom [expr {$core_ly + $ram_h + $pair_gap}]
if {$band_top - $band_bottom < 2 * $ram_h + $pair_gap && [llength $north_centre]} {
  error "floorplan: centre band of [expr {$band_top - $band_bottom}] um holds no two cache pairs"
}
set end_count {east 0 west 0}
foreach {placements y} [list $north_centre [expr {$band_top - $ram_h}] $south_centre $band_bottom] {
  foreach placement $placements {
    lassign $placement side slice
    set k [dict get $end_count $side]
    dict incr end_count $side
    if {$side eq "west"} {
      set x [expr {$core_lx + $k * ($pair_w + $pair_gap)}]
    } else {
      set x [expr {$core_ux - ($k + 1) * $pair_w - $k * $pair_gap}]
    }
    place_pair $slice $x $y
  }
  set end_count {east 0 west 0}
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

# Each register file brings over 200 pins to its west edge, so its channel
# is wider than a cache pair's: at 4.5 um the router left shorts on V5 there.
set header_channel 12.0
set regfile   [[lindex $header_macros 0] getMaster]
set regfile_w [um [$regfile getWidth]]
set regfile_h [um [$regfile getHeight]]
set count     [llength $header_macros]
set span      [expr {$count * $regfile_w + ($count - 1) * $header_channel}]
set x         [expr {$head_x - $span / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $header_macros] {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [snap_down $x 0.216] [snap_down [expr {$head_y - $regfile_h / 2}] 0.048]]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $regfile_w + $header_channel}]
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
