# =============================================================================
# abstract.tcl
# Placed block views for the level above
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/early_view.tcl

# Views come from the final database once the lane is routed, else from
# the placed one with the tree's budget in place of a tree
set source_stage 4_place
if { [info exists ::env(VIEW_STAGE)] } {
  set source_stage $::env(VIEW_STAGE)
}
read_db $build/$source_stage.odb
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Physical view
# -----------------------------------------------------------------------------
if { $::env(VIEW) == "lef" } {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------
# One corner per session, because with several loaded the fast view takes
# the slow clock-to-output. The SDC has no driving cell on the clock pin,
# which write_timing_model would fold into every arc. The slow and fast
# sessions write the early view for hold as well.
set early_corners {SS FF}

# A stage after the tree is timed with its tree, from extracted parasitics
# once the lane is routed and from placement estimates before
if { $::env(VIEW) == "lib" && $source_stage != "4_place" } {
  if { $source_stage == "6_final" } {
    read_spef $build/6_final.spef
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set view_name ${design}_[string tolower $corner]
  write_timing_model -library_name $view_name -cell_name $design $build/$view_name.lib

  # Each output's hold slack against its budget: its earliest change after
  # the mean late clock arrival at the flip-flops and the lane SDC's 8 ps of
  # hold uncertainty, with the session's derates. The top repairs hold at the
  # lane outputs as if each changed that much earlier.
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { ![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path != "NULL" } {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no clocked flip-flop in $design"
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set hold_uncertainty 8.0
  set stream [open $build/$view_name.budget w]
  puts $stream "# Output hold slack of $design against its budget, $corner, ps"
  puts $stream [format "clock_mean_late %.2f" $mean]
  puts $stream "flip_flops [llength $arrivals]"
  foreach port [all_outputs] {
    set pin [sta::find_pin [get_full_name $port]]
    set earliest ""
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
      if { $path != "NULL" } {
        set arrival [sta::time_sta_ui [$path arrival]]
        if { $earliest eq "" || $arrival < $earliest } {
          set earliest $arrival
        }
      }
    }
    if { $earliest ne "" } {
      puts $stream [format "output %s %.2f" [get_full_name $port] [expr { $earliest - $mean - $hold_uncertainty }]]
    }
  }
  close $stream

  if { $corner in $early_corners } {
    write_early_view $build/$view_name.lib $build/${view_name}_early.lib
  }
}

if { $::env(VIEW) == "lib" && $source_stage == "4_place" } {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set view_name ${design}_[string tolower $corner]
  write_timing_model -library_name $view_name -cell_name $design $build/$view_name.lib

  # The placed block has no clock tree yet, and the model would take its
  # unbuffered clock net as the insertion delay. Give both clock tree paths
  # the planned insertion delay instead, until the view comes from the tree.
  set budget $::env(CLOCK_TREE_BUDGET_PS)
  set stream [open $build/$view_name.lib]
  set text [read $stream]
  close $stream
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set count [regsub -all $pattern $text "\\1$budget\\2$budget\\3" text]
  if { $count != 2 } {
    error "expected two clock tree paths in $view_name.lib, found $count"
  }
  set stream [open $build/$view_name.lib w]
  puts -nonewline $stream $text
  close $stream

  if { $corner in $early_corners } {
    write_early_view $build/$view_name.lib $build/${view_name}_early.lib
  }
}
