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
# Cells named by HIGHLIGHT (glob patterns), such as those of an ECO, are
# listed with their centres as fractions of the die, for marks drawn on the
# picture afterwards. The picture then covers exactly the die.
set block [ord::get_db_block]
if {[info exists ::env(HIGHLIGHT)]} {
  set die [$block getDieArea]
  set marks [open $::env(IMAGE).marks w]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(HIGHLIGHT) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        puts $marks [format "%.5f %.5f" \
          [expr {([$box xMin] + [$box xMax] - 2.0 * [$die xMin]) / (2.0 * [$die dx])}] \
          [expr {([$box yMin] + [$box yMax] - 2.0 * [$die yMin]) / (2.0 * [$die dy])}]]
        incr count
        break
      }
    }
  }
  close $marks
  puts "picture: $count cells marked"
  set ::env(AREA) [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
}

set width [ord::dbu_to_microns [[$block getBBox] getDX]]
if {[info exists ::env(AREA)]} {
  save_image -area $::env(AREA) -width $::env(WIDTH) {*}$options $::env(IMAGE)
} else {
  save_image -resolution [expr {$width / $::env(WIDTH)}] {*}$options $::env(IMAGE)
}
