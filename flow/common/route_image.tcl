# =============================================================================
# route_image.tcl
# Picture of a routed level
# =============================================================================

# A failed step would leave the window open, so every error ends the session.
if { [catch {
  read_db $::env(BUILD_DIR)/6_final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Signal routing on M2 to M7 and the lanes' outlines; the M8 and M9 power
  # mesh and the fill cells would hide the rest
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  set die [$block getDieArea]
  set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700 }]
  save_image -width $width \
    -area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
    $::env(BUILD_DIR)/route.png
  if { ![file exists $::env(BUILD_DIR)/route.png] } {
    error "no picture written"
  }
} message] } {
  puts stderr $message
  exit 1
}
exit
