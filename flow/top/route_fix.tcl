# =============================================================================
# route_fix.tcl
# Last route violations of the routed top
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set source_stage $::env(FIX_SOURCE)
set fix_stage    $::env(FIX_STAGE)

read_db $build/$source_stage.odb
source $platform_dir/setRC.tcl

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach name $corners {
  read_spef -corner $name $build/$source_stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Nothing to mend
# -----------------------------------------------------------------------------
# A round that leaves no route violation, no setup or hold miss and no
# electrical violation passes on unchanged. In run T34 the third round was
# clean, and this stage's slew repair to 10% below the limit put in buffers
# whose nets left five and then six route violations.
set stream [open $reports/${source_stage}_drc.rpt]
set source_violations [regexp -all -line {^violation type} [read $stream]]
close $stream
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [utl::redirectStringEnd]]
if { $source_violations == 0 && $electrical eq ""
     && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 } {
  set report [open $reports/$fix_stage.txt w]
  puts $report [format "setup_wns_ps               %.1f" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
  puts $report [format "hold_wns_ps                %.1f" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
  puts $report "passed_unchanged           1"
  puts $report "drc_violations             0"
  close $report
  file copy -force $reports/${source_stage}_drc.rpt $reports/${fix_stage}_drc.rpt
  utl::info FLW 135 "$source_stage has nothing to mend and passes on unchanged"
  write_db $build/$fix_stage.odb
  exit
}

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Nets in the last round's violations
# -----------------------------------------------------------------------------
set stream [open $reports/${source_stage}_drc.rpt]
set route_drc [read $stream]
close $stream

set violating [dict create]
foreach {match names} [regexp -all -inline -line {^violation type: .*\n\s*srcs: (.*)$} $route_drc] {
  foreach source $names {
    if { [regexp {^net:(.+)$} $source -> name] } {
      set net [$block findNet $name]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set violating $name $net
      }
    }
  }
}
set report [open $reports/$fix_stage.txt w]
puts $report [format "violations_before          %d" [regexp -all -line {^violation type} $route_drc]]
puts $report [format "nets_in_violations         %d" [dict size $violating]]

# -----------------------------------------------------------------------------
# Drivers far from their one load
# -----------------------------------------------------------------------------
# Run T30's third round left 14 violations after it had routed every signal
# net again, all on two scan nets into the passing bus's south registers.
# Their hold cells stood 18 and 23 um from the SI pins that they drive, and
# each net ran one M3 wire down through the fence's full rows, where it met
# the rails' vias. The rounds' legalization had kept the hold cells out of
# the fence, whose group they had not joined, and now places them in it. A
# buffer or delay cell with one load on a violating net still moves beside
# that load and joins the load's fence, and only the moved cells are
# legalized.
global_route -start_incremental

set moved {}
dict for {name net} $violating {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {^(HB|BUF)} [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]
  $inst setLocation $x $y
  set group [[[lindex $loads 0] getInst] getGroup]
  if { $group != "NULL" && [$inst getGroup] == "NULL" } {
    $group addInst $inst
  }
  lappend moved $inst
  utl::info FLW 128 [format "%s moved beside its load %s, %.1f um away" \
                       [$inst getName] [[[lindex $loads 0] getInst] getName] $distance]
}

# -----------------------------------------------------------------------------
# Slew of the last round's hold cells
# -----------------------------------------------------------------------------
# The third round's slew repair after its hold repair stopped with RSZ-0074
# in run T30, and four pins on its new cells' nets then read up to 325 ps
# against 320 ps at SS in sign-off. The rounds' repair now finishes, and slew
# is repaired once more here, on the last round's extraction.
repair_design -slew_margin $::env(FIX_SLEW_MARGIN)

# -----------------------------------------------------------------------------
# Setup after the last round's hold repair
# -----------------------------------------------------------------------------
# In the clean build of commit baf9e47 (run T32) the third round put a fourth
# HB2xp67 at the input port pbuf_in[405], whose register's hold slack at FF
# was 4.2 ps against the round's 5 ps margin. Extracted, that path's hold
# slack rose to 66.8 ps and its setup slack at SS fell to -0.2 ps, since the
# round had timed the new cell's net from its estimate. The rounds now size
# each hold cell to its shortfall, and setup is repaired here on the
# extraction for what remains. Buffers are not removed, so that no hold cell
# goes; the hold repair after it acts only on a path that the setup repair
# took below the hold margin.
puts $report [format "setup_wns_before_ps        %.1f" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $report [format "hold_wns_before_ps         %.1f" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0
puts $report [format "setup_wns_estimate_ps      %.1f" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $report [format "hold_wns_estimate_ps       %.1f" [expr { 1e12 * [sta::worst_slack_cmd min] }]]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $locations $name]
       || [dict get $locations $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
    lappend changed $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $moved {
  set group [$inst getGroup]
  if { $group == "NULL" } {
    utl::info FLW 130 "[$inst getName] legalized outside any fence"
  } else {
    utl::info FLW 130 "[$inst getName] legalized in fence [$group getName]"
  }
}
# Changed cells keep a free site on both sides, as in the rounds: in run
# T34 a slew buffer legalized against u_port0.port_data[11]_reg left its SE
# pin without an access point (DRT-1231)
foreach inst $changed {
  if { [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isCoreAutoPlaceable] } {
    dpl::set_padding_inst $inst 1 1
  }
}
if { [catch { detailed_placement -max_displacement {20 20} } message] } {
  utl::warn FLW 131 "legalization within 20 um failed ($message), tried again within 100 um"
  detailed_placement -max_displacement {100 100}
}
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts $report [format "drivers_moved              %d" [llength $moved]]
puts $report [format "cells_changed              %d" [llength $changed]]

# -----------------------------------------------------------------------------
# Routing of the moved cells' nets and the violating nets
# -----------------------------------------------------------------------------
set touched $violating
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A pin left without an access point stops the route: its instance's nets
# lose their wires and the route is tried again, as in the rounds
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc      $reports/${fix_stage}_drc.rpt \
      -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -or_seed         1 \
      -verbose         1
  } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] } {
    error $message
  }
  set inst [$block findInst [regsub {/[^/]+$} $pin_name {}]]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} [regsub {/[^/]+$} $pin_name {}]]]
  }
  if { $inst == "NULL" } {
    error $message
  }
  utl::warn FLW 134 "no access point on $pin_name, its instance's nets routed again"
  global_route -start_incremental
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
    }
  }
  global_route -end_incremental
}

set stream [open $reports/${fix_stage}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts $report [format "nets_rerouted              %d" [dict size $touched]]
puts $report [format "drc_violations             %d" $violations]
close $report
utl::info FLW 129 "[dict size $touched] nets routed again, $violations route violations left"

write_db $build/$fix_stage.odb
