# =============================================================================
# liberty_check.tcl
# Port arcs of a view or of the flat layout
# =============================================================================

set side          $::env(CHECK_SIDE)
set level         $::env(CHECK_LEVEL)
set timing_corner $::env(CORNER)
set figures       [open $::env(CHECK_FIGURES) w]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/platform_files.tcl

# The kit's Liberty has timing groups on output pins, which are harmless
suppress_msg 1212

foreach lib [concat $cell_libs($timing_corner) $macro_libs($timing_corner)] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Flat layout: netlists and parasitics
# -----------------------------------------------------------------------------
# Loaded as flat timing loads them: each lane instance takes the lane's own
# parasitics under its path.
if { $side == "flat" } {
  read_verilog $::env(LANE_NETLIST)
  if { $level == "pme_top" } {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design -no_black_boxes $level

  sta::redirect_string_begin
  if { $level == "pme_lane" } {
    read_spef $::env(LANE_SPEF)
  } else {
    read_spef $::env(TOP_SPEF)
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  }
  set messages [sta::redirect_string_end]
  puts $messages
  puts $figures "spef_warnings [regexp -all -line {^(Warning|Error).*$} $messages]"
}

# -----------------------------------------------------------------------------
# View: the Liberty cell in a wrapper of its own ports
# -----------------------------------------------------------------------------
if { $side == "view" } {
  read_liberty $::env(CHECK_LIBERTY)
  set cells [get_lib_cells -quiet */$level]
  if { [llength $cells] != 1 } {
    error "expected one $level cell in the libraries, found [llength $cells]"
  }

  set names        {}
  set declarations {}
  set connections  {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while { [$ports has_next] } {
    set port      [$ports next]
    set name      [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if { $direction ni {input output} } {
      error "port $name of $level is $direction"
    }
    set range ""
    if { [$port is_bus] } {
      set members [$port member_iterator]
      set indices {}
      while { [$members has_next] } {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish

  set wrapper [file rootname $::env(CHECK_FIGURES)]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_view ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $level u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  read_verilog $wrapper
  link_design ${level}_view
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# write_timing_model sets derates, port delays and loads aside, so the
# derates go here too. The loads stay, since the view's output tables are
# read at the load that the SDC gives.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
puts $messages
puts $figures "sdc_unmatched [regexp -all -line {^.*not found.*$} $messages]"

set_propagated_clock [all_clocks]
unset_timing_derate

set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]
puts $figures "inputs [llength $data_inputs]"
puts $figures "outputs [llength $outputs]"

# -----------------------------------------------------------------------------
# Arcs of each clock
# -----------------------------------------------------------------------------
# Setup and hold margins follow write_timing_model: the input's delay to the
# check, less or plus the clock's delay to it, plus the check's own margin,
# the largest over every endpoint. Clock to output is the arrival at the
# output from the clock edge, late and early.
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  set_output_delay 0 -clock $clock_name $outputs
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to $outputs -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if { [$end is_unconstrained] || ![$end is_output_delay] } {
        continue
      }
      if { [get_name [get_property $end startpoint_clock]] != $clock_name } {
        continue
      }
      set late [expr { [$end min_max] == "max" ? "late" : "early" }]
      puts $figures [format "arc %s %s clock_to_output_%s %s %s" [get_full_name [$end pin]] $clock_name \
                       $late $edge [ps [$end data_arrival_time]]]
    }
  }
  unset_output_delay -clock $clock_name $outputs

  set_input_delay 0 -clock $clock_name $data_inputs
  foreach port $data_inputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      array unset margin
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                  -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        if { [$end is_unconstrained] || [$end is_output_delay] } {
          continue
        }
        set target [$end target_clk]
        if { $target == "NULL" || [get_name $target] != $clock_name } {
          continue
        }
        set data    [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if { [$end min_max] == "max" } {
          set check setup
          set value [expr { $data - $latency + [$end margin] }]
        } else {
          set check hold
          set value [expr { $latency - $data + [$end margin] }]
        }
        if { ![info exists margin($check)] || $value > $margin($check) } {
          set margin($check) $value
        }
      }
      foreach check [array names margin] {
        puts $figures [format "arc %s %s %s %s %s" $port_name $clock_name $check $edge [ps $margin($check)]]
      }
    }
  }
  unset_input_delay -clock $clock_name $data_inputs
}

puts $figures "end"
close $figures
