# =============================================================================
# clock_sinks.tcl
# Top clock sinks, their arrivals and stage reports
# =============================================================================

# Latest rising clock arrival at a pin, in ps. Arrivals are brought up to
# date first, which costs nothing once they are.
proc pin_arrival { pin } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc arrival_of { name } {
  return [pin_arrival [sta::find_pin $name]]
}

# Clock pins of the top by group: spine flops on clk and on reg_clk, lane
# clock pins and queue clock pins, as ITerm names
proc clock_sink_groups { block } {
  set groups [dict create spine {} register {} lanes {} queue {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master eq "pme_lane" } {
      dict lappend groups lanes [$inst getName]/clk
    } elseif { $master eq "fakeregfile_128x64" } {
      dict lappend groups queue [$inst getName]/wclk [$inst getName]/rclk
    }
  }
  foreach clock {clk reg_clk} group {spine register} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if { [string match SDF* [[[$pin instance] cell] name]] } {
        dict lappend groups $group [get_full_name $pin]
      }
    }
  }
  return $groups
}

# Nets reached from a clock net through buffers alone, so none behind a
# clock gate
proc ungated_clock_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      lappend nets {*}[ungated_clock_nets [$output getNet]]
    }
  }
  return $nets
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Arrivals of a list of pin names, skipping pins that no clock reaches
proc arrivals { names } {
  set values {}
  foreach name $names {
    set value [arrival_of $name]
    if { $value ne "" } {
      lappend values $value
    }
  }
  return $values
}

proc summary { values } {
  if { [llength $values] == 0 } {
    return "none"
  }
  return [format "%7.1f %7.1f %7.1f  (%d)" [tcl::mathfunc::min {*}$values] [mean $values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Insertion delay inside the lane, from the clock tree paths of its view:
# the earliest and the latest register of the lane
proc lane_tree_paths { liberty } {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $side]
    if { ![regexp $pattern $text -> value] } {
      error "no $side clock tree path in $liberty"
    }
    lappend found $value
  }
  return $found
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------
# Clock arrivals at the slow corner, every core sink of both levels with the
# lanes' inner spread added to their pins, and cell counts. Lines given in
# figures come first.
proc write_stage_report { path block figures lane_liberty } {
  set groups [clock_sink_groups $block]
  lassign [lane_tree_paths $lane_liberty] lane_min lane_max

  set spine    [arrivals [dict get $groups spine]]
  set register [arrivals [dict get $groups register]]
  set lanes    [arrivals [dict get $groups lanes]]
  set queue    [arrivals [dict get $groups queue]]

  set earliest {}
  set latest {}
  foreach value [concat $spine $queue] {
    lappend earliest $value
    lappend latest $value
  }
  foreach value $lanes {
    lappend earliest [expr { $value + $lane_min }]
    lappend latest   [expr { $value + $lane_max }]
  }
  set first [tcl::mathfunc::min {*}$earliest]
  set last  [tcl::mathfunc::max {*}$latest]

  set cells 0
  set physical 0
  set hold 0
  set cell_area 0.0
  set hold_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] \
           || [string match {DECAP*} [$master getName]] } {
      incr physical
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match hold* [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold
    }
  }

  set report [open $path w]
  foreach { key value } $figures {
    puts $report [format "%-26s %s" $key $value]
  }
  puts $report [format "%-26s %s" "arrivals" "late, rising, slow corner: min mean max (count) in ps"]
  puts $report [format "%-26s %s" "spine_flops_clk"     [summary $spine]]
  puts $report [format "%-26s %s" "spine_flops_reg_clk" [summary $register]]
  puts $report [format "%-26s %s" "lane_pins"           [summary $lanes]]
  puts $report [format "%-26s %s" "queue_pins"          [summary $queue]]
  puts $report [format "%-26s %.1f %.1f" "lane_inner_ps" $lane_min $lane_max]
  puts $report [format "%-26s %.1f %.1f" "core_sinks_ps" $first $last]
  puts $report [format "%-26s %.1f" "core_skew_ps" [expr { $last - $first }]]
  puts $report [format "%-26s %d" "cells" $cells]
  puts $report [format "%-26s %d" "physical_cells" $physical]
  puts $report [format "%-26s %d" "hold_buffers" $hold]
  puts $report [format "%-26s %.1f" "cell_area_um2" $cell_area]
  puts $report [format "%-26s %.1f" "hold_buffer_area_um2" $hold_area]
  puts $report [format "%-26s %.2f" "hold_buffer_share_pct" [expr { 100.0 * $hold_area / $cell_area }]]
  close $report
}

# A lane register sees its pin's latency plus the inner tree of its view.
# The middle of the spine flops' range is set on the middle of the lane
# registers' range, since the skew limit spans both levels and the spine's
# late tail lay outside the lanes' range when the means were balanced (run
# T09). Whichever level is early gets delay buffers at its start, one at a
# time, until the gap is under half a buffer. The refresh command brings the
# parasitics up to date after each.
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc level_gap { spine_names lane_names inner } {
  set spine [arrivals $spine_names]
  set spine_middle [expr { ([tcl::mathfunc::min {*}$spine] + [tcl::mathfunc::max {*}$spine]) / 2.0 }]
  return [expr { $spine_middle - [mean [arrivals $lane_names]] - $inner }]
}

proc balance_levels { block inner prefix refresh } {
  set groups      [clock_sink_groups $block]
  set spine_names [dict get $groups spine]
  set lane_names  [dict get $groups lanes]
  set clock_net   [$block findNet clk]
  # The hub drives the buffers that feed the cells at the lane pins
  lassign [split [lindex $lane_names 0] /] lane_name
  set lane_buffer [[[[$block findInst $lane_name] findITerm clk] getNet] getFirstOutput]
  set hub [[[[[$lane_buffer getInst] findITerm A] getNet] getFirstOutput] getInst]
  # past any delay buffers that balance_lane_pins put ahead of one lane
  while { [llength [net_loads [[$hub findITerm Y] getNet]]] == 1 } {
    set hub [[[[$hub findITerm A] getNet] getFirstOutput] getInst]
  }
  set delay_cell  BUFx2_ASAP7_75t_$::primary_vt
  set dbu         [$block getDbUnitsPerMicron]

  set gap       [level_gap $spine_names $lane_names $inner]
  set delays    0
  set last_step 15.0
  utl::info FLW 71 [format "spine minus lane range middles before balance: %.1f ps" $gap]
  while { abs($gap) > $last_step / 2.0 && $delays < 40 } {
    # The lane branch runs from where it forks off the spine tree through
    # earlier delay buffers to the hub, and every other load of the fork net
    # starts the spine tree
    set branch [$hub findITerm A]
    while { [$branch getNet] != $clock_net && [llength [net_loads [$branch getNet]]] == 1 } {
      set branch [[[[$branch getNet] getFirstOutput] getInst] findITerm A]
    }
    if { $gap > 0 } {
      set loads [list [$hub findITerm A]]
    } else {
      set loads [lsearch -all -inline -not -exact [net_loads [$branch getNet]] $branch]
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set name $prefix$delays
    insert_buffer \
      -buffer_cell $delay_cell \
      -load_pins   [lmap iterm $loads {sta::find_pin [$iterm getName]}] \
      -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $name \
      -net_name    ${name}_net
    {*}$refresh
    set next [level_gap $spine_names $lane_names $inner]
    set last_step [expr { abs($gap - $next) }]
    set gap $next
    incr delays
  }
  utl::info FLW 72 [format "%d delay buffers, spine minus lane range middles %.1f ps" $delays $gap]
  return $delays
}

# The four lane branches are built alike, but on global routing parasitics
# their clock pins spread over 29 ps (run T16), which put the core sinks
# 105 ps apart. Each pin more than a threshold earlier than the latest gets a
# delay buffer ahead of the buffer beside it, a round at a time, with the
# parasitics brought up to date after each round. On T36's tree every lane
# took one, so that the cell's delay adds to every lane pin: the SLVT cell
# took 25.5 ps where the LVT one took 31.6 ps, and left the pins 3.2 ps
# apart against 3.4 ps.
proc balance_lane_pins { block threshold prefix refresh } {
  set lane_names [dict get [clock_sink_groups $block] lanes]
  set delay_cell BUFx2_ASAP7_75t_SL
  set dbu        [$block getDbUnitsPerMicron]
  set values     [arrivals $lane_names]
  set before     [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
  set delays     0
  for { set round 0 } { $round < 6 } { incr round } {
    set latest  [tcl::mathfunc::max {*}$values]
    set changed 0
    foreach name $lane_names value $values {
      if { $latest - $value <= $threshold } {
        continue
      }
      lassign [split $name /] lane_name
      set lane_buffer [[[[$block findInst $lane_name] findITerm clk] getNet] getFirstOutput]
      set input [[$lane_buffer getInst] findITerm A]
      # The cell at the pin keeps its sharp input edge: the delay goes ahead
      # of the buffer that feeds it
      if { [string match clkpin_* [[$lane_buffer getInst] getName]] } {
        set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
      }
      lassign [$input getAvgXY] found x y
      set buffer $prefix$delays
      insert_buffer \
        -buffer_cell $delay_cell \
        -load_pins   [list [sta::find_pin [$input getName]]] \
        -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $buffer \
        -net_name    ${buffer}_net
      incr delays
      set changed 1
    }
    if { !$changed } {
      break
    }
    {*}$refresh
    set values [arrivals $lane_names]
  }
  set after [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
  utl::info FLW 95 [format "lane clock pins spread %.1f ps, %.1f ps after %d delay buffers" \
    $before $after $delays]
  return $delays
}
