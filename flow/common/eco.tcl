# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/legalize.tcl
source $::env(FLOW_DIR)/common/hold.tcl
source $::env(FLOW_DIR)/common/fences.tcl

# A level can run a second round on the first one's extracted database
set source_stage [expr { [info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route" }]
set eco_stage    [expr { [info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco" }]

read_db $build/$source_stage.odb
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# The repair can be switched off for a level whose incremental detailed
# routing fails, so that the routed database passes on unchanged.
if { !$::env(ECO_REPAIR) } {
  write_db $build/$eco_stage.odb
  exit
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
foreach name $corners {
  read_spef -corner $name $build/$source_stage.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(ECO_HOLD_MARGIN_PS)

set report [open $reports/$eco_stage.txt w]
puts $report [format "reference_offset_ps      %.1f" [reference_offset]]
proc slack_lines { report label } {
  foreach name $::corners {
    puts $report [format "%-7s setup_wns_%s_ps  %8.1f" $label $name [sta::worst_slack -max -corner $name]]
    puts $report [format "%-7s hold_wns_%s_ps   %8.1f" $label $name [sta::worst_slack -min -corner $name]]
  }
}
slack_lines $report before

# -----------------------------------------------------------------------------
# Drivers of pins over the slew limit on the extraction
# -----------------------------------------------------------------------------
# Six beat_data flop D pins stayed at up to 365 ps against 320 ps at SS
# through three rounds (run T25). Each pair hangs on a 40 fF, 4 kohm wire
# from a BUFx2, and repair_design, which runs once global routing is
# incremental, found such nets but put its buffers elsewhere. The extraction
# holds every wire as routed, so a buffer or inverter that drives a pin over
# its limit is sized up here, one drive step at a time on the same wires,
# until each of its loads is under the limit less ECO_SLEW_DRIVER_MARGIN
# percent. Legalization and routing then take it as a resized cell.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set found {}
  foreach {line name limit slew} [regexp -all -inline -line \
                                    {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $text] {
    lappend found [list $name $limit $slew]
  }
  return $found
}

proc drive_steps { master } {
  if { ![regexp {^(BUF|INV)x.*_ASAP7_75t_(\S+)$} [$master getName] -> kind vt] } {
    return {}
  }
  set steps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if { ![string match ${kind}x*_ASAP7_75t_$vt $name] } {
        continue
      }
      set barred 0
      foreach pattern $::dont_use_cells {
        if { [string match $pattern $name] } {
          set barred 1
        }
      }
      if { !$barred && [$other getWidth] > [$master getWidth] } {
        lappend steps [list [$other getWidth] $other]
      }
    }
  }
  return [lmap step [lsort -integer -index 0 $steps] {lindex $step 1}]
}

proc upsize_slew_drivers { margin } {
  set drivers [dict create]
  foreach entry [slew_violators] {
    lassign $entry name limit slew
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      utl::warn FLW 118 "slew violator $name not found"
      continue
    }
    if { [catch { set net [[sta::sta_to_db_pin $pin] getNet] }] } {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    }
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      utl::warn FLW 119 "slew violator $name has no driving cell"
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set pins [list $pin]
    if { [dict exists $drivers [$inst getName]] } {
      set pins [concat [lindex [dict get $drivers [$inst getName]] 3] $pin]
    }
    dict set drivers [$inst getName] [list $inst $net [expr { $limit * (1.0 - $margin / 100.0) }] $pins]
  }
  set resized 0
  dict for {name entry} $drivers {
    lassign $entry inst net target violators
    set start [[$inst getMaster] getName]
    # The violating pins themselves, top-level ports among them, and every
    # other load of the net
    set loads $violators
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    set worst 0.0
    set steps [drive_steps [$inst getMaster]]
    if { ![llength $steps] } {
      utl::warn FLW 120 "$name ($start) drives a pin over the slew limit and is no buffer or inverter; left to repair_design"
      continue
    }
    foreach master $steps {
      $inst swapMaster $master
      set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
      if { $worst <= $target } {
        break
      }
    }
    incr resized
    utl::info FLW 121 [format "%s sized from %s to %s, worst load slew %.1f ps (target %.1f ps)" \
                         $name $start [[$inst getMaster] getName] $worst $target]
  }
  return $resized
}


# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every placed cell and its location, to find the nets that the repair and
# legalization touch
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Drivers over the slew limit on the extraction are sized up first, on the
# wires as routed; their cells are then legalized and rerouted as resized
set slew_driver_margin [expr { [info exists ::env(ECO_SLEW_DRIVER_MARGIN)] ? $::env(ECO_SLEW_DRIVER_MARGIN) : 10 }]
set slew_drivers [upsize_slew_drivers $slew_driver_margin]
puts $report [format "slew_drivers_resized     %d" $slew_drivers]


# Slew is repaired first, since extraction showed signal nets over the limit
# that global routing parasitics had passed (run L07)
global_route -start_incremental
# A level can make its own edits first, in LEVEL/eco_repair.tcl
set level_edits $::env(FLOW_DIR)/$::env(LEVEL)/eco_repair.tcl
if { [file exists $level_edits] } {
  source $level_edits
}
# A slew margin leaves room for the full route's extraction, which put 32
# top pins over the limit after a repair with none (run T18)
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0 }]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
# A level can time its hold repair against other delays than the views give,
# in the procs level_hold_begin and level_hold_end of its edits
if { [llength [info procs level_hold_begin]] } {
  level_hold_begin
}
repair_hold $hold_margin
set hold_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $locations [$inst getName]] && [string match hold* [$inst getName]] } {
    lappend hold_cells $inst
  }
}
set hold_cells_added [llength $hold_cells]
puts $report [format "hold_cells_added         %d" $hold_cells_added]
if { [info exists ::env(ECO_HOLD_SIZING)] && $::env(ECO_HOLD_SIZING) } {
  puts $report [format "hold_cells_resized       %d" [size_hold_cells $hold_cells $hold_margin]]
}
if { [llength [info procs level_hold_end]] } {
  level_hold_end
}
# Hold buffers come after the slew repair, and two of the top's second round
# drove past the limit (run T20), so a level can repair slew once more. Over
# every net it stopped with RSZ-0074 in runs L13, T29 and T33, on global
# routes that the hold repair had left stale, since the incremental route
# brings them up to date only at its end. It now sees only the nets of the
# round's new cells, with every other net dont_touch, on placement estimates.
if { [info exists ::env(ECO_SLEW_AFTER_HOLD)] && $::env(ECO_SLEW_AFTER_HOLD) && $hold_cells_added > 0 } {
  set new_nets [dict create]
  foreach inst [$block getInsts] {
    if { [dict exists $locations [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set new_nets [$net getName] $net
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if { ![$net isDoNotTouch] && ![dict exists $new_nets [$net getName]] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts $report [format "slew_nets_after_hold     %d" [dict size $new_nets]]
}

# New hold cells on fenced flops join the fence
set fenced {}
if { [info exists ::env(ECO_HOLD_FENCES)] && $::env(ECO_HOLD_FENCES) } {
  set fenced [join_new_hold_cells $hold_cells]
}
puts $report [format "hold_cells_fenced        %d" [llength $fenced]]

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only their nets need routing again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $locations $name] && [$inst getPlacementStatus] eq "PLACED"
       && [dict get $locations $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A level can give new and resized cells free sites on both sides: at the
# top a cell placed against a scan flop left its SI pin without an access
# point and stopped the detailed route with DRT-1231 (run T17)
set pad_sites [expr { [info exists ::env(ECO_PAD_SITES)] ? $::env(ECO_PAD_SITES) : 0 }]
set moved {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isCoreAutoPlaceable] } {
    lappend moved $inst
    dpl::set_padding_inst $inst $pad_sites $pad_sites
  }
}
utl::info FLW 96 "[llength $moved] new or resized cells legalized with $pad_sites free sites on both sides"
# The top's port buffers stand at the ports, where the spine rows are full:
# 56 of them and two hold cells found no site within 20 um (run T19), so
# the legalization is tried again with a wider reach before giving up.
if { [catch { detailed_placement -max_displacement {20 20} } message] } {
  utl::warn FLW 103 "legalization within 20 um failed ($message), tried again within 100 um"
  if { [catch { detailed_placement -max_displacement {100 100} } message] } {
    if { ![llength $fenced] } {
      error $message
    }
    utl::warn FLW 133 "legalization with [llength $fenced] hold cells in fences failed ($message), tried again outside them"
    foreach inst $fenced {
      [$inst getGroup] removeInst $inst
    }
    puts $report [format "hold_cells_unfenced      %d" [llength $fenced]]
    detailed_placement -max_displacement {100 100}
  }
}
foreach inst $moved {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $locations $name]
       && [dict get $locations $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# Nets in any violation that detailed routing left are routed again as well
set violating 0
set route_drc ""
if { [file exists $reports/${source_stage}_drc.rpt] } {
  set stream [open $reports/${source_stage}_drc.rpt]
  set route_drc [read $stream]
  close $stream
}
foreach {match names} [regexp -all -inline -line {^violation type: .*\n\s*srcs: (.*)$} $route_drc] {
  foreach source $names {
    if { [regexp {^net:(.+)$} $source -> name] } {
      set net [$block findNet $name]
      if { $net != "NULL" && ![$net isSpecial] && ![dict exists $touched $name] } {
        dict set touched $name $net
        incr violating
      }
    }
  }
}
utl::info FLW 91 "$violating nets in route violations rerouted"

# A level can route every signal net again on the repaired placement, for
# when the incremental route stops on pin access (DRT-1231, run T17). Clock
# nets that the repair left alone keep their wires: routed again, they moved
# the tree's arrivals by up to 10 ps after the repair had been judged, which
# left hold 21 ps short at SS (run T19).
if { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
      dict set touched [$net getName] $net
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 90 "[dict size $touched] nets rerouted after repair"

# -----------------------------------------------------------------------------
# Detailed routing of the touched nets
# -----------------------------------------------------------------------------
# The incremental route stopped twice on an untouched scan flop's SE pin
# with no access point (DRT-1231, run L11). The nets of that flop lose their
# wires too, and the route is tried again.
# An incremental round that ends with violations routes every signal net
# again: the top's second round (run T24) left 183 shorts between its new
# nets and the wires around them after 30 iterations, while the first
# round's full route of the same placement ended clean in 8 minutes. Clock
# nets keep their wires, as in a full round.
set full_route [expr { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) }]
for { set pass 1 } { 1 } { incr pass } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc           $reports/${eco_stage}_drc.rpt \
        -droute_end_iter      $::env(ROUTE_ITERATIONS) \
        -or_seed              1 \
        -verbose              1
    } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] } {
      error $message
    }
    set inst_name [regsub {/[^/]+$} $pin_name {}]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      error $message
    }
    utl::warn FLW 107 "no access point on $pin_name, its instance's nets routed again"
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

  set violations 0
  if { [file exists $reports/${eco_stage}_drc.rpt] } {
    set stream [open $reports/${eco_stage}_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  if { $violations == 0 || $full_route } {
    break
  }
  utl::warn FLW 115 "$violations route violations after the incremental route, every signal net routed again"
  set full_route 1
  global_route -start_incremental
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
      dict set touched [$net getName] $net
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}
puts $report [format "nets_rerouted            %d" [dict size $touched]]
puts $report [format "drc_violations           %d" $violations]
close $report

write_db $build/$eco_stage.odb
