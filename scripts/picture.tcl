# ============================================================================
# picture.tcl
# Layout picture of one stage's DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Supply straps hide the cells, so the grid is drawn only when asked for.
set options {}
if {![info exists ::env(SHOW_GRID)]} {
  foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
    lappend options -display_option [list $control false]
  }
}
# Cells named by HIGHLIGHT (glob patterns) are drawn in the first
# highlight colour, such as the cells of an ECO
if {[info exists ::env(HIGHLIGHT)]} {
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
if {[info exists ::env(AREA)]} {
  save_image -area $::env(AREA) -width $::env(WIDTH) {*}$options $::env(IMAGE)
} else {
  save_image -resolution [expr {$width / $::env(WIDTH)}] {*}$options $::env(IMAGE)
}
