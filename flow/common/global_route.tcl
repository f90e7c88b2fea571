# =============================================================================
# global_route.tcl
# Hold repair at both corners and global routing
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/legalize.tcl
source $::env(FLOW_DIR)/common/hold.tcl

read_db $build/5_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Everything placed so far, for the hold buffer count
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# -----------------------------------------------------------------------------
# Hold at the fast corner
# -----------------------------------------------------------------------------
# The tree stage repaired the slow corner only. Both are loaded here, so that
# a hold buffer added for FF is checked against SS setup.
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN_PS)
legalize $block
check_placement

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Layers above every cell and pin need little of the derate that models pin
# access, and a level can give them a smaller one
if { [info exists ::env(UPPER_ROUTING_LAYERS)] } {
  set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYERS) $::env(UPPER_ROUTING_ADJUSTMENT)
}

# A level can close regions of some layers
if { [info procs adjust_routing_regions] ne "" } {
  adjust_routing_regions
}

# A routing that ends with overflow is kept and its overflow reported, so
# that detailed routing and the stage report show where it lies
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -allow_congestion \
  -verbose

# -----------------------------------------------------------------------------
# Repair on routed parasitics
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design

# Setup is repaired with a margin, because the lane's worst path read 8 ps
# worse once extracted than on global routing parasitics
global_route -start_incremental

# A level can correct its clock on routed parasitics ahead of the repair
if { [info procs adjust_clock] ne "" } {
  adjust_clock
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_hold $::env(HOLD_MARGIN_PS)
legalize $block
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] } {
    incr added
  }
}

set report [open $reports/5_1_grt.txt w]
foreach name $corners {
  puts $report [format "setup_wns_%s_ps  %8.1f" $name [sta::worst_slack -max -corner $name]]
  puts $report [format "hold_wns_%s_ps   %8.1f" $name [sta::worst_slack -min -corner $name]]
}
puts $report [format "setup_tns_ps     %8.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "cells_added      %8d"   $added]
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_grt_hold.rpt

write_db $build/5_1_grt.odb
