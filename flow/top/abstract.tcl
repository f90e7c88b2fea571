# =============================================================================
# abstract.tcl
# Routed top views for chip integration
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/early_view.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $build/6_final.odb
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Physical view
# -----------------------------------------------------------------------------
# The bloated abstract blocks every layer that the top occupies, M8 and M9
# included, and gives the supplies only their M9 pins. The M8 and M9 blocks
# are taken out and both supplies get every strap on M8 and M9 as pin shapes,
# so that the chip can join its grid on either layer. Signals route on M7 at
# most, so nothing else stands on those layers.
if { $::env(VIEW) == "lef" } {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set pin_layers {M8 M9}

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net == "NULL" || ![$net isSpecial] } {
      error "no special net $name in the final database"
    }
    foreach layer $pin_layers {
      set shapes($name,$layer) {}
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer ni $pin_layers } {
          continue
        }
        lappend shapes($name,$layer) [format "%.3f %.3f %.3f %.3f" \
          [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
          [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
      }
    }
    foreach layer $pin_layers {
      if { [llength $shapes($name,$layer)] == 0 } {
        error "$name has no strap on $layer"
      }
      puts "$name: [llength $shapes($name,$layer)] straps on $layer"
    }
  }

  set raw_lef $view_dir/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set stream [open $raw_lef]
  set lines [split [read $stream] \n]
  close $stream
  file delete $raw_lef

  set supply_pins {}
  foreach name {VDD VSS} {
    set use [expr { $name == "VDD" ? "POWER" : "GROUND" }]
    lappend supply_pins "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $pin_layers {
      lappend supply_pins "      LAYER $layer ;"
      foreach rect $shapes($name,$layer) {
        lappend supply_pins "        RECT  $rect ;"
      }
    }
    lappend supply_pins "    END" "  END $name"
  }

  set output    {}
  set skip_pin  ""
  set in_obs    0
  set obs_layer ""
  set inserted  0
  foreach line $lines {
    if { $skip_pin != "" } {
      if { $line == "  END $skip_pin" } {
        set skip_pin ""
      }
      continue
    }
    if { [regexp {^  PIN (VDD|VSS)$} $line -> name] } {
      set skip_pin $name
      continue
    }
    if { !$inserted && ($line == "  OBS" || $line == "END $design") } {
      lappend output {*}$supply_pins
      set inserted 1
    }
    if { $line == "  OBS" } {
      set in_obs 1
    } elseif { $in_obs && $line == "  END" } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> obs_layer] } {
      if { $obs_layer in $pin_layers } {
        continue
      }
    } elseif { $in_obs && $obs_layer in $pin_layers } {
      continue
    }
    lappend output $line
  }
  if { !$inserted } {
    error "no OBS or END $design line in the abstract"
  }

  set stream [open $view_dir/$design.lef w]
  puts -nonewline $stream [join $output \n]
  close $stream
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------
# One corner per session, because with several loaded the fast view takes
# the slow clock-to-output. The lanes must be read with their own view of
# the same corner. The early view has a session of its own that reads the
# lanes' early views, so that a path through a lane takes the lane's early
# arc. Apart from the clock to output delays it must equal the late view.
if { $::env(VIEW) in {lib early_lib} } {
  set view_name ${design}_[string tolower $corner]
  set lane_view pme_lane_[string tolower $corner]
  if { $::env(VIEW) == "early_lib" } {
    set lane_view ${lane_view}_early
  }
  if { [llength [get_lib_cells -quiet $lane_view/pme_lane]] == 0 } {
    error "the lanes are not read with $lane_view"
  }

  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  if { $::env(VIEW) == "lib" } {
    write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
  } else {
    set early_path $view_dir/${view_name}_early.lib
    write_timing_model -library_name ${view_name}_early -cell_name $design $early_path
    write_early_view $early_path $early_path $view_dir/$view_name.lib
  }
}
