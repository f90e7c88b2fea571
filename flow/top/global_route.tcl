# =============================================================================
# global_route.tcl
# Top hold repair at both corners and global routing
# =============================================================================

# A congestion report is written only when routing overflows, so an old one
# would be taken for this run's.
set stage_start [clock seconds]
foreach name {5_1_congestion.rpt 5_1_congestion_repair.rpt} {
  file delete $::env(BUILD_DIR)/reports/$name
}

source $::env(FLOW_DIR)/top/clock_sinks.tcl

# The lane branch runs half the die on M6 and M7 and came out 13 ps faster
# on routed parasitics than the M5 estimate that balanced it, and the spine
# flops 18 ps slower (run T08), so the two levels are balanced again here.
proc adjust_clock {} {
  set block [ord::get_db_block]
  set lane_liberty [lindex [lsearch -all -inline $::macro_libs(SS) *pme_lane*] 0]
  lassign [lane_tree_paths $lane_liberty] inner_min inner_max
  set inner [expr { ($inner_min + $inner_max) / 2.0 }]
  balance_levels $block $inner clkdelay_route_ {estimate_parasitics -global_routing}
}

source $::env(FLOW_DIR)/common/global_route.tcl

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc overflow_cells { path } {
  if { ![file exists $path] } {
    return 0
  }
  set stream [open $path]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

set figures [list stage "5_1_grt, global routing parasitics"]
foreach name $corners {
  lappend figures setup_wns_${name}_ps [format %.1f [sta::worst_slack -max -corner $name]]
  lappend figures hold_wns_${name}_ps  [format %.1f [sta::worst_slack -min -corner $name]]
}
lappend figures \
  setup_tns_ps          [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  overflow_gcells       [overflow_cells $reports/5_1_congestion.rpt] \
  overflow_gcells_final [overflow_cells $reports/5_1_congestion_repair.rpt] \
  cells_added           $added \
  run_time_s            [expr { [clock seconds] - $stage_start }]

set lane_liberty [lindex [lsearch -all -inline $macro_libs(SS) *pme_lane*] 0]
write_stage_report $reports/5_1_grt.txt $block $figures $lane_liberty
