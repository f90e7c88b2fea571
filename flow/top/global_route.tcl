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
  balance_lane_pins $block 8.0 clkdelay_lane_ {estimate_parasitics -global_routing}
  balance_levels $block $inner clkdelay_route_ {estimate_parasitics -global_routing}
}

# The pins stand in the edge channels, the bus on every free M7 track and
# the ports on every second M3 track. Closing the other layers there keeps
# every bus bit on its M7 track until it is inside the core, so that the
# vias down to the cells spread with them instead of stacking at the pin
# row, where detailed routing found no path between neighbours (runs T11,
# T12). M3 stays open over the ports' own span, for their pins.
proc pin_span { block edge layers } {
  set die  [$block getDieArea]
  set xmin [$die xMax]
  set xmax [$die xMin]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [lsearch -exact $layers [[$box getTechLayer] getName]] < 0 } {
          continue
        }
        if { $edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin] } {
          set xmin [expr { min($xmin, [$box xMin]) }]
          set xmax [expr { max($xmax, [$box xMax]) }]
        }
      }
    }
  }
  if { $xmin >= $xmax } {
    utl::error FLW 93 "no pins on [join $layers {, }] found on the $edge edge"
  }
  return [list $xmin $xmax]
}

proc adjust_routing_regions {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  foreach edge {north south} {
    lassign [pin_span $block $edge {M3 M7}] xmin xmax
    lassign [pin_span $block $edge {M3}] port_min port_max
    if { $edge eq "north" } {
      set y0 [$core yMax]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [$core yMin]
    }
    set um [expr { 1.0 / $dbu }]
    set row [list [expr { $xmin * $um }] [expr { $y0 * $um }] [expr { $xmax * $um }] [expr { $y1 * $um }]]
    foreach layer {M2 M4 M5 M6} {
      set_global_routing_region_adjustment $row -layer $layer -adjustment 1.0
    }
    foreach { x0 x1 } [list $xmin $port_min $port_max $xmax] {
      if { $x1 > $x0 } {
        set_global_routing_region_adjustment \
          [list [expr { $x0 * $um }] [expr { $y0 * $um }] [expr { $x1 * $um }] [expr { $y1 * $um }]] \
          -layer M3 -adjustment 1.0
      }
    }
    # Every free M7 track there carries a bus bit on into the core, so M7
    # keeps all of its tracks (below)
    utl::info FLW 94 [format "%s pin row: x %.3f to %.3f um closed to all but M7, and M3 over the ports at %.3f to %.3f um" \
      $edge [lindex $row 0] [lindex $row 2] [expr { $port_min * $um }] [expr { $port_max * $um }]]
  }
  # A region's adjustment comes on top of its layer's: with M7 derated, a
  # gcell with nine pins had room for eight (run T14). M7 is 7% used.
  set_global_routing_layer_adjustment M7 0.0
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
