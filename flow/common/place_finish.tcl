# =============================================================================
# place_finish.tcl
# Placement checks, reports and database
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_db $build/4_3_mirror.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_sdc $::env(SDC_FILE)
set failures {}

check_placement -verbose

# -----------------------------------------------------------------------------
# Flow checks
# -----------------------------------------------------------------------------
global_connect

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if { $setup_messages != "" } {
  lappend failures "timing setup: $setup_messages"
}
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  -generated_clocks > $reports/4_place_check_setup.rpt

foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net -error_file $reports/4_place_power_grid_$net.rpt} message] } {
    lappend failures "supply $net: $message"
  }
}

set allowed_orients {R0 MY}
source $::env(FLOW_DIR)/common/check_macros.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt

set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set core  [[ord::get_db_block] getCoreArea]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
array set flavour_cells {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { ![$master isBlock] } {
    incr cells
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    incr flavour_cells($flavour)
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/4_place_summary.txt w]
puts $summary [format "corner              %s"    $corner]
puts $summary [format "sdc                 %s"    $::env(SDC_FILE)]
puts $summary [format "worst_slack_ps      %.1f" $worst]
puts $summary [format "total_neg_slack_ps  %.1f" $total]
puts $summary [format "cells               %d"    $cells]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "core_area_um2       %.1f" $core_area]
puts $summary [format "utilization_pct     %.2f" [expr {100.0 * $cell_area / $core_area}]]
foreach flavour {L R SL} {
  puts $summary [format "%-19s %.1f" vt_${flavour}_pct [expr {100.0 * $flavour_cells($flavour) / $cells}]]
}
close $summary
report_design_area

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if { $failures != {} } {
  write_db $build/4_place_failed.odb
  foreach failure $failures {
    utl::warn FLW 50 $failure
  }
  utl::error FLW 51 "[llength $failures] flow checks failed, database left in 4_place_failed.odb"
}
write_db $build/4_place.odb
write_verilog $build/4_place.v

# Picture of cells and macros, without the supply rails
set image_commands "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M4} visible true
  save_image -resolution 0.1 $build/4_place.png
"
gui::show $image_commands false
