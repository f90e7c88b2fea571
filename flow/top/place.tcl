# =============================================================================
# place.tcl
# Top placement, scan stitching and electrical repair
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_db $build/3_pdn.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -density 0.60 -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/top/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------
# An unconstrained endpoint, a clock missing or a loop stops the flow here
# rather than at sign-off. Scan inputs count only once stitched. The reset
# synchronizers' first stages are bounded by a path delay alone, which
# check_setup still lists, so such endpoints pass.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $reports/place_check_setup.txt
set findings {}
set in_endpoints 0
set source [open $reports/place_check_setup.txt]
while { [gets $source line] >= 0 } {
  if { [string match "Warning: There are * unconstrained endpoints." $line] } {
    set in_endpoints 1
  } elseif { [string match "Warning:*" $line] } {
    set in_endpoints 0
    lappend findings $line
  } elseif { $in_endpoints && [regexp {^  (\S+)$} $line -> pin] } {
    set bounded 0
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay max] {
      if { [$path is_path_delay] } {
        set bounded 1
      }
    }
    if { !$bounded } {
      lappend findings $pin
    }
  }
}
close $source
if { [llength $findings] > 0 } {
  utl::error FLW 60 "constraint check: [lrange $findings 0 9]"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
# The repair and legalization run in place_legal.tcl, on this database read
# back from disk. In this session, after the threads of global placement,
# two placements of one checkout legalized differently (total displacement
# 6,409.3 against 6,408.3 um).
write_db $build/4_1_global.odb
