# =============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_db $build/3_pdn.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A constraint that matches nothing is an error here, not a warning
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set failures {}
foreach line [split $sdc_messages "\n"] {
  if { [regexp {STA-[0-9]+.*not found} $line] } {
    lappend failures "constraint: $line"
  }
}

# -----------------------------------------------------------------------------
# Ties, level netlist steps and global placement
# -----------------------------------------------------------------------------
repair_tie_fanout -separation 2 $tie_low_cell/L
repair_tie_fanout -separation 2 $tie_high_cell/H

set level_setup $::env(FLOW_DIR)/$::env(LEVEL)/place_setup.tcl
if { [file exists $level_setup] } {
  source $level_setup
}

# The timing-driven passes keep none of their virtual repairs, which would
# otherwise leave the scan enable as a daisy chain of slew buffers.
global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

set level_spread $::env(FLOW_DIR)/$::env(LEVEL)/place_spread.tcl
if { [file exists $level_spread] } {
  source $level_spread
}
write_db $build/4_1_global.odb

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers, electrical repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The scan enable reaches every flop and clock gate, so a fanout limit is set
# here to have it built as a tree.
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup

# Repair buffers that landed inside a fence join it
source $::env(FLOW_DIR)/common/fences.tcl
join_fences [ord::get_db_block]

# Long-wire buffers can land on a table, up to 42 um from a free row
detailed_placement -max_displacement {100 100}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
# Mirroring runs in a session of its own (mirror.tcl)
if { $failures != {} } {
  write_db $build/4_place_failed.odb
  foreach failure $failures {
    utl::warn FLW 50 $failure
  }
  utl::error FLW 51 "[llength $failures] flow checks failed, database left in 4_place_failed.odb"
}
write_db $build/4_2_legal.odb
