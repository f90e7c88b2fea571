# =============================================================================
# place_legal.tcl
# Top electrical repair and legal placement
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_db $build/4_1_global.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Electrical repair and legal placement
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {2000 400}

# Setup repair before the tree, with ideal clocks, so that the tree starts
# from paths that fit the period
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement -max_displacement {2000 400}
global_connect
check_placement -verbose

# Every new cell must reach the grid.
foreach net {VDD VSS} {
  file delete $reports/place_grid_$net.rpt
  check_power_grid -net $net -error_file $reports/place_grid_$net.rpt
  if { [file exists $reports/place_grid_$net.rpt] && [file size $reports/place_grid_$net.rpt] > 0 } {
    utl::error FLW 61 "cells off the $net grid, see $reports/place_grid_$net.rpt"
  }
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
write_db $build/4_place.odb
