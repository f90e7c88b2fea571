# =============================================================================
# cts.tcl
# Top clock tree, lane branch and post-tree repair
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/fences.tcl
source $::env(FLOW_DIR)/common/hold.tcl
source $::env(FLOW_DIR)/top/clock_sinks.tcl
set stage_start [clock seconds]

read_db $build/4_place.odb
source $platform_dir/setRC.tcl

# Clock wires are estimated as M5, where the tree is routed, and not by the
# platform's default resistance, which is near three times as high.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_sdc $::env(SDC_FILE)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

set lane_liberty [lindex [lsearch -all -inline $macro_libs(SS) *pme_lane*] 0]
lassign [lane_tree_paths $lane_liberty] inner_min inner_max
set inner [expr { ($inner_min + $inner_max) / 2.0 }]

# Location of a pin in um
proc pin_location { iterm } {
  upvar dbu dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# -----------------------------------------------------------------------------
# Lane and queue clock pins off the clock net
# -----------------------------------------------------------------------------
# The tree builder would put the lanes and the queue on one macro tree with
# the clock gates, balanced apart from the flops. Both get branches of their
# own once the spine tree stands.
set lane_pins  {}
set queue_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "pme_lane" } {
    lappend lane_pins [$inst findITerm clk]
  } elseif { $master eq "fakeregfile_128x64" } {
    lappend queue_pins [$inst findITerm wclk] [$inst findITerm rclk]
  }
}
foreach iterm [concat $lane_pins $queue_pins] {
  if { [$iterm getNet] != $clock_net } {
    utl::error FLW 70 "[$iterm getName] is not on net clk"
  }
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Spine tree
# -----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list BUFx8_ASAP7_75t_$primary_vt \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx4_ASAP7_75t_$primary_vt \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
join_fences $block
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Spine leaf balance
# -----------------------------------------------------------------------------
# The builder gives the gated registers BUFx12 leaves and the free-running
# ones BUFx4 leaves behind a deeper tree, so the free leaves came up to 70 ps
# after the gated ones (run T01). Each leaf is moved towards the flops'
# median, in steps of one drive strength. A late leaf whose own buffer is
# slow, because it drives a long wire, gets a stronger one up to BUFx8. Any
# other late leaf gets a stronger driver one level up, since stronger leaves
# load that driver and came later still (run T03). An early leaf gets a
# weaker driver, down to BUFx4 for the clock-pin slew, and then a delay
# buffer ahead of it. Ten rounds at most are run.

# Flop clock pins on clk by the leaf net that drives them
proc spine_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [string match SDF* [[$inst cell] name]] } {
      set net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
      dict lappend leaves [$net getName] $pin
    }
  }
  return $leaves
}
set leaves [spine_leaves]

# Clock root of a net: the first cell upstream that is not a buffer, which
# is a clock gate, or else the clock port
proc clock_root { net } {
  while { 1 } {
    set source [$net getFirstOutput]
    if { $source == "NULL" } {
      return port
    }
    set inst [$source getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A flop that the builder clustered with sinks far away is moved to the
# nearest leaf of the same clock root, which is the same clock, gated or not
set dbu_um [expr { double($dbu) }]
set leaf_places [dict create]
dict for {name pins} $leaves {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  dict set leaf_places $name [list [clock_root $net] [expr { $x / $dbu_um }] [expr { $y / $dbu_um }]]
}
set far_sink    40.0
set moved_sinks 0
dict for {name pins} $leaves {
  lassign [dict get $leaf_places $name] root leaf_x leaf_y
  foreach pin $pins {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    lassign [pin_location $iterm] x y
    if { abs($x - $leaf_x) + abs($y - $leaf_y) < $far_sink } {
      continue
    }
    set best ""
    set best_distance $far_sink
    dict for {other place} $leaf_places {
      lassign $place other_root other_x other_y
      set distance [expr { abs($x - $other_x) + abs($y - $other_y) }]
      if { $other_root eq $root && $other ne $name && $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      incr moved_sinks
    }
  }
}
utl::info FLW 77 "$moved_sinks far sinks moved to a nearer leaf"
estimate_parasitics -placement

set leaves [spine_leaves]

set flop_arrivals {}
dict for {name pins} $leaves {
  lappend flop_arrivals {*}[lmap pin $pins {pin_arrival $pin}]
}
set flop_arrivals [lsort -real $flop_arrivals]
set leaf_target [lindex $flop_arrivals [expr { [llength $flop_arrivals] / 2 }]]

set drive_steps     {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
set leaf_window     8.0
set slow_leaf       45.0
set leaf_delay_cell BUFx2_ASAP7_75t_$primary_vt
set leaf_changes    0
set leaf_delays     0
for { set round 0 } { $round < 10 } { incr round } {
  set leaf_means [dict create]
  dict for {name pins} $leaves {
    dict set leaf_means $name [mean [lmap pin $pins {pin_arrival $pin}]]
  }

  set resizes {}
  set delays  {}
  set raised  {}
  dict for {name value} $leaf_means {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set input  [$driver findITerm A]
    if { $input == "NULL" } {
      continue
    }
    set own_delay [expr { [arrival_of [[$driver getFirstOutput] getName]] - [arrival_of [$input getName]] }]
    set step [lsearch $drive_steps [regsub {_ASAP7.*} [[$driver getMaster] getName] {}]]
    if { $value > $leaf_target + $leaf_window && $own_delay > $slow_leaf && $step >= 0 && $step < 3 } {
      lappend resizes [list $driver [lindex $drive_steps [expr { $step + 1 }]]]
    } elseif { $value > $leaf_target + $leaf_window } {
      set source [[$input getNet] getFirstOutput]
      if { $source == "NULL" || [lsearch $raised [[$source getInst] getName]] >= 0 } {
        continue
      }
      set parent [$source getInst]
      set step [lsearch $drive_steps [regsub {_ASAP7.*} [[$parent getMaster] getName] {}]]
      if { $step >= 0 && $step < [llength $drive_steps] - 1 } {
        lappend resizes [list $parent [lindex $drive_steps [expr { $step + 1 }]]]
        lappend raised [$parent getName]
      }
    } elseif { $value < $leaf_target - $leaf_window } {
      if { $step > 0 } {
        lappend resizes [list $driver [lindex $drive_steps [expr { $step - 1 }]]]
      } else {
        lappend delays $input
      }
    }
  }

  # Masters are swapped in the database first and the parasitics rebuilt,
  # and only then are the delay buffers put in
  foreach resize $resizes {
    lassign $resize inst cell
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_$primary_vt]
  }
  estimate_parasitics -placement
  foreach input $delays {
    insert_buffer \
      -buffer_cell $leaf_delay_cell \
      -load_pins   [sta::find_pin [$input getName]] \
      -location    [pin_location $input] \
      -buffer_name clkleaf_$leaf_delays \
      -net_name    clkleaf_${leaf_delays}_net
    incr leaf_delays
  }
  set changes [expr { [llength $resizes] + [llength $delays] }]
  estimate_parasitics -placement
  incr leaf_changes $changes
  utl::info FLW 75 [format "leaf balance round %d: median %.1f ps, %d changes" $round $leaf_target $changes]
  if { $changes == 0 } {
    break
  }
}
join_fences $block
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Lane branch
# -----------------------------------------------------------------------------
# The four lane pins face each other across the spine at mid-height, so one
# hub between them and a buffer beside each pin give them equal latency. The
# branch leaves the port net ahead of the spine tree.
#
# The lane is timed alone with an ideal edge into the driving cell that its
# SDC sets on clk. Driven by a BUFx12f with a 39 ps edge from the hub, each
# lane's latency came out 6.9 to 7.8 ps longer in place than alone at FF
# (run T25). Each pin is now driven by that same cell beside it, whose input
# a BUFx12f a few um away keeps sharp, so that the lane sees in place the
# edge it was timed with.
set lane_buffer BUFx12f_ASAP7_75t_$primary_vt
set lane_sdc [expr { [info exists ::env(LANE_CLOCK_SDC)] ? $::env(LANE_CLOCK_SDC) : "constraints/pme_lane_common.sdc" }]
set stream [open $lane_sdc]
set lane_sdc_text [read $stream]
close $stream
if { ![regexp -line {^set_driving_cell -lib_cell (\S+)\s+-pin \S+\s+\[get_ports clk\]} $lane_sdc_text -> pin_driver] } {
  utl::error FLW 122 "no driving cell for clk in $lane_sdc"
}
utl::info FLW 123 "lane clock pins driven by $pin_driver, the driving cell of clk in $lane_sdc"
foreach iterm $lane_pins {
  $iterm connect $clock_net
}
estimate_parasitics -placement

set lane_buffers {}
set hub_x 0.0
set hub_y 0.0
foreach iterm $lane_pins {
  lassign [pin_location $iterm] pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set side [expr { $pin_x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? 1.0 : -1.0 }]
  set lane_name [[$iterm getInst] getName]
  insert_buffer \
    -buffer_cell $pin_driver \
    -load_pins   [sta::find_pin [$iterm getName]] \
    -location    [list [expr { $pin_x + $side * 1.0 }] $pin_y] \
    -buffer_name clkpin_$lane_name \
    -net_name    clkpin_${lane_name}_net
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set buffer_x [expr { $pin_x + $side * 4.0 }]
  insert_buffer \
    -buffer_cell $lane_buffer \
    -load_pins   [sta::find_pin [$driver getName]/A] \
    -location    [list $buffer_x $pin_y] \
    -buffer_name clklane_$lane_name \
    -net_name    clklane_${lane_name}_net
  lappend lane_buffers [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  set hub_x [expr { $hub_x + $buffer_x / 4.0 }]
  set hub_y [expr { $hub_y + $pin_y / 4.0 }]
}
estimate_parasitics -placement

insert_buffer \
  -buffer_cell $lane_buffer \
  -load_pins   [lmap inst $lane_buffers {sta::find_pin [$inst getName]/A}] \
  -location    [list $hub_x $hub_y] \
  -buffer_name clklane_hub \
  -net_name    clklane_hub_net
set hub [[[[[lindex $lane_buffers 0] findITerm A] getNet] getFirstOutput] getInst]
estimate_parasitics -placement

# The hub lies half the die away from the clock pin
repair_clock_nets
join_fences $block
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance of the two levels
# -----------------------------------------------------------------------------
set delays [balance_levels $block $inner clkdelay_ {estimate_parasitics -placement}]
join_fences $block
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Queue clock pins onto the spine tree
# -----------------------------------------------------------------------------
# The two queue pins join the ungated tree net within reach that gives them
# the arrival nearest the spine mean. Each candidate is tried in place,
# because the macro's pin load slows the net it joins. Nets behind a clock
# gate are never taken, so the queue always sees the free-running clock.
set spine_mean [mean [arrivals [dict get [clock_sink_groups $block] spine]]]
set queue_names [lmap iterm $queue_pins {$iterm getName}]
lassign [pin_location [lindex $queue_pins 0]] pin_x pin_y
set reach 30.0
set best ""
set best_offset 1e9
foreach net [lrange [ungated_clock_nets $clock_net] 1 end] {
  lassign [pin_location [$net getFirstOutput]] x y
  if { abs($x - $pin_x) + abs($y - $pin_y) > $reach } {
    continue
  }
  foreach iterm $queue_pins {
    $iterm connect $net
  }
  estimate_parasitics -placement
  set offset [expr { abs([mean [arrivals $queue_names]] - $spine_mean) }]
  foreach iterm $queue_pins {
    $iterm disconnect
  }
  if { $offset < $best_offset } {
    set best_offset $offset
    set best $net
  }
}
if { $best == "" } {
  utl::error FLW 73 "no ungated clock net within $reach um of the queue clock pins"
}
foreach iterm $queue_pins {
  $iterm connect $best
}
utl::info FLW 74 [format "queue clock pins join %s, %.1f ps off the spine mean" [$best getName] $best_offset]
estimate_parasitics -placement

set tree_report $reports/5_cts_tree.txt
write_stage_report $tree_report $block [list \
  stage        "5_cts, tree before repair" \
  delay_cells  $delays \
  leaf_changes $leaf_changes \
  lane_buffer  $lane_buffer] $lane_liberty

# -----------------------------------------------------------------------------
# Port budgets on the built tree, timing repair
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_hold $::env(HOLD_MARGIN_PS)
join_fences $block
join_hold_buffers $block

# Hold buffers on the bus inputs are placed at their pins, which lie over the
# lanes up to 25 um beside the spine rows
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
write_stage_report $reports/5_cts.txt $block [list \
  stage        "5_cts, slow corner, placement parasitics" \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  delay_cells  $delays \
  run_time_s   [expr { [clock seconds] - $stage_start }]] $lane_liberty

report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_cts_setup.rpt

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
write_db $build/5_cts.odb
