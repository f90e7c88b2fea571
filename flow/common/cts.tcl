# =============================================================================
# cts.tcl
# Clock tree, macro clock pins and post-tree repair
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/legalize.tcl
source $::env(FLOW_DIR)/common/hold.tcl

read_db $build/4_place.odb
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, more than any routing
# layer. The tree is routed high, so M5 (19 ohm/um) is used instead.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_sdc $::env(SDC_FILE)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Latest rising clock arrival at a pin, in ps. Arrivals are brought up to date
# first, which costs nothing once they are.
proc clock_latency { pin } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Arrival summary over scan flops and macro clock pins
proc sink_latencies { macro_pins } {
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [string match SDF* [[[$pin instance] cell] name]] } {
      lappend flops [clock_latency $pin]
    }
  }
  set macros {}
  foreach iterm $macro_pins {
    lappend macros [clock_latency [sta::find_pin [$iterm getName]]]
  }
  return [list $flops $macros]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# -----------------------------------------------------------------------------
# Macro clock pins off the clock net
# -----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, balanced apart
# from the flops. They are joined to the register tree once it is built.
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $macro_masters } {
    continue
  }
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] == $clock_net } {
      $iterm disconnect
      lappend macro_pins $iterm
    }
  }
}
utl::info FLW 60 "[llength $macro_pins] macro clock pins taken off net clk"

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$primary_vt \
  -buf_list BUFx8_ASAP7_75t_$primary_vt \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx4_ASAP7_75t_$primary_vt \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock entry beside the pin
# -----------------------------------------------------------------------------
# The tree builder put its root buffer 45 um from the clk pin (run L12). The
# lane timed alone gives the wire from an input port no delay, because the
# SDC's driving cell drives the whole net, while in place the same wire took
# 9 ps at FF behind the top's driver, and each lane's clock latency came out
# 6.9 to 7.8 ps longer than alone (run T25). The loads of the port net move
# beside the pin, so that this wire is a few um long, and the long wire moves
# behind them, where both levels time it. They are legalized with the hold
# buffers below.
set clock_bterm [$block findBTerm clk]
lassign [$clock_bterm getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set entry_loads 0
foreach iterm [$clock_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  utl::info FLW 116 [format "clock entry %s (%s) moved from %s to %.3f %.3f um" [$inst getName] \
                       [$master getName] [lmap value [$inst getLocation] {format %.3f [expr { $value / double($dbu) }]}] \
                       [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  $inst setLocation $x $y
  incr entry_loads
}
if { $entry_loads == 0 } {
  utl::error FLW 117 "net clk has no load after the tree was built"
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock pins onto leaf nets
# -----------------------------------------------------------------------------
# Nets reached from the clock pin through buffers only; leaf nets behind the
# clock gates are left out so that the macros never see a gated clock.
set free_nets {}
set pending [list $clock_net]
while { $pending != {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      lappend pending [$output getNet]
    }
  }
}

# Each macro gets a buffer of its own just outside its clock pins, fed from
# the tree net whose arrival, plus that buffer and its wire, comes nearest the
# flops' mean. The register files share one buffer, because the join's
# read-modify-write loop runs from the read clock of either way to the write
# clock of either way in one cycle and has no margin for skew between them. A leaf net cannot feed the pins
# directly, because the table clock pins lie up to 90 um from the nearest leaf
# buffer. The buffer delay and the wire delay per um are estimates, checked
# by the report below.
# The register-file buffer drives four clock pins on two macros, which took
# a BUFx4 past the slew limit at SS (328 ps), so it is a BUFx8.
set target         [mean [lindex [sink_latencies {}] 0]]
set macro_buffer   BUFx4_ASAP7_75t_$primary_vt
set group_buffer   BUFx8_ASAP7_75t_$primary_vt
set buffer_delay   35
set wire_delay     0.2
set macro_groups   [dict create]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set group [$inst getName]
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set group [[$inst getMaster] getName]
  }
  dict lappend macro_groups $group $iterm
}

set macro_feeds {}
dict for {name iterms} $macro_groups {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set buffer_x [expr {$pin_x / double($dbu) - 1.0}]
  } else {
    set buffer_x [expr {$pin_x / double($dbu) + 1.0}]
  }
  set buffer_y [expr {$pin_y / double($dbu)}]

  set best ""
  set best_offset 1e9
  foreach net [lrange $free_nets 1 end] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival  [clock_latency [sta::find_pin [$driver getName]]]
    set offset   [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
    if { $offset < $best_offset } {
      set best_offset $offset
      set best $net
    }
  }
  lappend macro_feeds [list $iterms $best $buffer_x $buffer_y]
}

# The pins are joined first and the buffers put in afterwards, because the
# estimated parasitics must be rebuilt after an edit of the database.
foreach feed $macro_feeds {
  lassign $feed iterms net
  foreach iterm $iterms {
    $iterm connect $net
  }
}
estimate_parasitics -placement

set macro_buffers {}
foreach feed $macro_feeds {
  lassign $feed iterms net buffer_x buffer_y
  set name clkmacro_[llength $macro_buffers]
  set cell $macro_buffer
  if { [llength $iterms] > 1 } {
    set cell $group_buffer
  }
  insert_buffer \
    -buffer_cell $cell \
    -load_pins   [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
    -location    [list $buffer_x $buffer_y] \
    -buffer_name $name \
    -net_name    ${name}_net
  lappend macro_buffers [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  utl::info FLW 61 "[[[lindex $iterms 0] getInst] getName] from [$net getName] through $name"
}
estimate_parasitics -placement

# The wire to each buffer is long, so its delay is measured once and the
# buffer input moved to the net that meets the mean with that delay, among
# nets whose driver lies no farther away.
set moves {}
foreach feed $macro_feeds buffer $macro_buffers {
  lassign $feed iterms net
  set input [$buffer findITerm A]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  lassign [$input getAvgXY] found buffer_x buffer_y
  set reach    [expr {abs($x - $buffer_x) + abs($y - $buffer_y) + 10 * $dbu}]
  set overhead [expr {[clock_latency [sta::find_pin [[lindex $iterms 0] getName]]] - [clock_latency [sta::find_pin [[$net getFirstOutput] getName]]]}]
  set best $net
  set best_offset 1e9
  foreach candidate [lrange $free_nets 1 end] {
    set driver [$candidate getFirstOutput]
    lassign [$driver getAvgXY] found x y
    if { abs($x - $buffer_x) + abs($y - $buffer_y) > $reach } {
      continue
    }
    set offset [expr {abs([clock_latency [sta::find_pin [$driver getName]]] + $overhead - $target)}]
    if { $offset < $best_offset } {
      set best_offset $offset
      set best $candidate
    }
  }
  lappend moves [list $input $best]
}
foreach move $moves {
  lassign $move input net
  $input disconnect
  $input connect $net
  utl::info FLW 63 "[$input getName] moved to [$net getName]"
}
estimate_parasitics -placement

# The move looks only at nets within reach of the first choice. In run L13
# the clock pin of u_lookup.table_copy[1] stayed 68 ps before the flops' mean
# (235.7 against 304.2 ps routed, 35 ps before the earliest flop), and the
# lane's sinks spread over 103.1 ps alone, past the 100 ps that the engine's
# skew limit allows over both levels. A macro buffer whose pins still come
# more than MACRO_EARLY_WINDOW_PS before the mean gets delay buffers ahead of
# its input, one at a time, until they are within that window. The window is
# wide, since these arrivals rest on placement parasitics: the pins of
# table_copy[2] and [3] read 37.7 ps before the mean here and only 12 ps
# before it routed, while table_copy[1] read 63.5 ps here and 68.5 ps routed
# (run L13). Every delay buffer costs hold buffers at the macro's inputs.
set early_window [expr { [info exists ::env(MACRO_EARLY_WINDOW_PS)] ? $::env(MACRO_EARLY_WINDOW_PS) : 40 }]
set flop_mean    [mean [lindex [sink_latencies {}] 0]]
set macro_delays 0
foreach feed $macro_feeds buffer $macro_buffers {
  lassign $feed iterms
  set pin [sta::find_pin [[lindex $iterms 0] getName]]
  for { set step 0 } { $step < 8 } { incr step } {
    set early [expr { $flop_mean - [clock_latency $pin] }]
    if { $early <= $early_window } {
      break
    }
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    set name clkmacro_delay_$macro_delays
    insert_buffer \
      -buffer_cell BUFx2_ASAP7_75t_$primary_vt \
      -load_pins   [list [sta::find_pin [$input getName]]] \
      -location    [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $name \
      -net_name    ${name}_net
    estimate_parasitics -placement
    incr macro_delays
  }
  utl::info FLW 124 [format "%s: %d delay buffers, pins %.1f ps before the flops' mean %.1f ps" \
                       [$buffer getName] $step [expr { $flop_mean - [clock_latency $pin] }] $flop_mean]
}

lassign [sink_latencies $macro_pins] flops macros
set tree_flop_mean [mean $flops]
set tree_sinks     [concat $flops $macros]
set tree_min       [tcl::mathfunc::min {*}$tree_sinks]
set tree_max       [tcl::mathfunc::max {*}$tree_sinks]
set tree_macros    [lmap value $macros {format %.1f $value}]
utl::info FLW 62 [format "tree at SS: flops %.1f to %.1f ps, mean %.1f ps, macro pins %s ps" \
  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $tree_flop_mean $tree_macros]

# -----------------------------------------------------------------------------
# Port budgets on the built tree, timing repair
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set instances_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
set setup_buffers [expr {[llength [$block getInsts]] - $instances_before}]

set hold_before [dict create]
foreach inst [$block getInsts] {
  dict set hold_before [$inst getName] 1
}
repair_hold $::env(HOLD_MARGIN_PS)

# Hold buffers at the table pins can land on a table, up to 42 um from a
# free row
legalize $block

# Legalization moves the hold buffers of the table pins by up to the table
# width, so hold is repaired once more on the legal placement.
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN_PS)
legalize $block
check_placement -verbose
estimate_parasitics -placement

set hold_cells [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $hold_before [$inst getName]] } {
    dict set hold_cells [$inst getName] 1
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
lassign [sink_latencies $macro_pins] flops macros
set sinks [concat $flops $macros]

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if { [dict exists $hold_cells [$inst getName]] } {
    set hold_area [expr {$hold_area + $area}]
  }
}

set report [open $reports/5_cts.txt w]
puts $report [format "corner                      %s"   $corner]
puts $report [format "arrivals                    %s"   "late, rising edge, placement parasitics"]
puts $report [format "flops                       %d"   [llength $flops]]
puts $report [format "macro_clock_pins            %d"   [llength $macros]]
puts $report [format "insertion_min_ps            %.1f" [tcl::mathfunc::min {*}$sinks]]
puts $report [format "insertion_mean_ps           %.1f" [mean $sinks]]
puts $report [format "insertion_max_ps            %.1f" [tcl::mathfunc::max {*}$sinks]]
puts $report [format "skew_ps                     %.1f" \
  [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]]
puts $report [format "flop_mean_ps                %.1f" [mean $flops]]
puts $report [format "macro_pins_ps               %s"   [lmap value $macros {format %.1f $value}]]
puts $report [format "tree_only_flop_mean_ps      %.1f" $tree_flop_mean]
puts $report [format "tree_only_skew_ps           %.1f" [expr {$tree_max - $tree_min}]]
puts $report [format "tree_only_macro_pins_ps     %s"   $tree_macros]
puts $report [format "setup_wns_ps                %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps                %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps                 %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "setup_repair_added          %d"   $setup_buffers]
puts $report [format "hold_buffers                %d"   [dict size $hold_cells]]
puts $report [format "hold_buffer_area_um2        %.1f" $hold_area]
puts $report [format "cell_area_um2               %.1f" $cell_area]
puts $report [format "hold_buffer_share_pct       %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $report

report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_cts_setup.rpt

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
write_db $build/5_cts.odb
