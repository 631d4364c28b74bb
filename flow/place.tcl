# ============================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan

# Cells fill about 40% of the free rows. A target density above that keeps
# each slice's logic near its macros instead of spreading it to the pins.
set density 0.60

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $density
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

stage_hook place
global_placement -timing_driven -density $density -skip_initial_place
source $flow_dir/clock_root.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own at its pin, which later
# repair keeps. The cell is named, since the smallest usable one would be a
# hold delay cell. buffer_ports leaves out the ports under case analysis, so
# scan_en and test_mode get theirs by hand, and repair builds their trees
# behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]

set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {max($y, [ord::dbu_to_microns [[$block getCoreArea] yMin]])}]
  insert_buffer -net $port -buffer_cell BUFx4f_ASAP7_75t_[lindex $vt_tags 0] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered -location [list $x $y]
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in the functional mode, so
# their nets are buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
