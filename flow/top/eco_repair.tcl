# =============================================================================
# eco_repair.tcl
# Top edits ahead of the routed database's repair
# =============================================================================

# Sourced by the common ECO once extracted parasitics are read and global
# routing is incremental, before repair_design.

source $::env(FLOW_DIR)/common/port_buffers.tcl
source $::env(FLOW_DIR)/top/clock_sinks.tcl

# -----------------------------------------------------------------------------
# Clock leaves with slow edges
# -----------------------------------------------------------------------------
# Sign-off judges clock slew at TT against 60 ps. On the routed top (run T18)
# 10 clock pins broke it, up to 86.9 ps, all behind leaf buffers whose sinks
# spread over 35 to 79 um: the reg_clk leaf of the request registers (nine
# flops in a column 79 um tall), a clk leaf with the queue's read clock and
# a leaf of the ingress registers. At SS the same pins read 75 to 97 ps, so
# TT runs at 0.85 to 0.96 of SS there.
#
# Each leaf with a sink over the threshold at SS is split: its sinks are cut
# into groups of equal count along the leaf's longer side, one group for each
# span of up to ECO_CLOCK_SPAN_UM and at least two, and each further group
# gets a copy of the leaf buffer on the same input net. The copies keep the
# tree's depth, so the split sinks move by a wire's delay and not a stage's.
# Every buffer stands at its group's centre, and the ECO's legalization and
# full route follow.
proc split_clock_leaves { block threshold span prefix } {
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= $threshold } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getName] $net
  }
  set copies 0
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      utl::warn FLW 100 "clock net $name has slow sinks but no buffer to copy; left as it is"
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    set parent [[$source findITerm A] getNet]

    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      lappend xs [expr { $x / double($dbu) }]
      lappend ys [expr { $y / double($dbu) }]
    }
    set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis   [expr { $width >= $height ? 1 : 2 }]
    set groups [expr { max(2, int(ceil(max($width, $height) / double($span)))) }]
    set groups [expr { min($groups, [llength $sinks]) }]
    set sinks  [lsort -real -index $axis $sinks]
    set size   [expr { int(ceil([llength $sinks] / double($groups))) }]

    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $sinks [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      if { [llength $members] == 0 } {
        continue
      }
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr { $x + [lindex $member 1] }]
        set y [expr { $y + [lindex $member 2] }]
      }
      set x [expr { round($x / [llength $members] * $dbu) }]
      set y [expr { round($y / [llength $members] * $dbu) }]
      if { $group == 0 } {
        $source setLocation $x $y
        continue
      }
      set copy_name $prefix$copies
      set copy [odb::dbInst_create $block $master $copy_name]
      set copy_net [odb::dbNet_create $block ${copy_name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    utl::info FLW 101 [format "clock leaf %s (%s) split into %d groups over %.1f x %.1f um" \
                         $name [$master getName] $groups $width $height]
  }
  utl::info FLW 102 "[dict size $leaves] clock leaves over [format %.1f $threshold] ps at SS, $copies leaf copies"
  return $copies
}

# -----------------------------------------------------------------------------
# Queue clock pins
# -----------------------------------------------------------------------------
# The queue's read and write clock pins take 25 fF each. Joined to the tree
# after it was built, they shared a BUFx12 net with seven leaf buffers 25 um
# away and read 124 ps at SS (run T20). They get a copy of that net's driver
# beside them, on the same input net, so that their depth stays the same.
proc buffer_queue_clocks { block prefix } {
  set spine_mean [mean [arrivals [dict get [clock_sink_groups $block] spine]]]
  set copies 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
      continue
    }
    set pins [list [$inst findITerm wclk] [$inst findITerm rclk]]
    set net  [[lindex $pins 0] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] <= 3 } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      utl::warn FLW 104 "[$inst getName] clock net [$net getName] has no buffer to copy"
      continue
    }
    set copy_name $prefix$copies
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach pin $pins {
      if { [$pin getNet] == $net } {
        $pin disconnect
        $pin connect $copy_net
      }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    # The copy drives two pins only and put them 31 ps before the spine mean,
    # the earliest sinks of the engine (run T22). Its size is the one that
    # brings the pins nearest the spine mean.
    set names [list [$inst getName]/wclk [$inst getName]/rclk]
    set vt [lindex [split [[$driver getMaster] getName] _] end]
    set best ""
    set best_offset 1e9
    foreach size {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if { $master == "NULL" } {
        continue
      }
      $copy swapMaster $master
      set offset [expr { abs([mean [arrivals $names]] - $spine_mean) }]
      if { $offset < $best_offset } {
        set best_offset $offset
        set best $master
      }
    }
    $copy swapMaster $best
    incr copies
    utl::info FLW 105 [format "%s clock pins moved from %s to a %s copy of %s, %.1f ps off the spine mean" \
                         [$inst getName] [$net getName] [$best getName] [$driver getName] $best_offset]
  }
  return $copies
}

# -----------------------------------------------------------------------------
# Hold at the lane outputs against the lane budget
# -----------------------------------------------------------------------------
# A lane output may change as early as the lane's mean clock arrival, its
# budget's minimum of 0. The view gives each output its own later arrival, so
# hold repair let the top's side rely on it, and in flat timing u_lane3's
# status outputs and u_lane1's cand_valid needed up to 12.7 ps more at FF
# than their budget gives (run T22). During hold repair each lane output's
# clock-to-output arc is shortened by the output's hold slack against its
# budget, which the lane's view session writes beside the view. The slack is
# early-derated, so the arc loses it divided by the early derate of 0.95.
proc level_hold_begin {} {
  global corners macro_libs
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "pme_lane" } {
      lappend lanes [$inst getName]
    }
  }
  set margins {}
  foreach corner $corners {
    set liberty [lsearch -inline $macro_libs($corner) *pme_lane*]
    set budget  [regsub {\.lib$} $liberty .budget]
    if { ![file readable $budget] } {
      utl::error FLW 108 "no lane budget file $budget"
    }
    set stream [open $budget]
    foreach {line name value} [regexp -all -inline -line {^output (\S+) (\S+)$} [read $stream]] {
      dict set margins $corner $name $value
    }
    close $stream
  }

  # Arc delays of every corner from one report, min and max for each
  set count 0
  foreach lane $lanes {
    dict for {name margin} [dict get $margins [lindex $corners 0]] {
      set from [get_pins $lane/clk]
      set to   [get_pins $lane/$name]
      utl::redirectStringBegin
      report_edges -from $from -to $to
      set text [utl::redirectStringEnd]
      foreach {line sense values} [regexp -all -inline -line {\^ -> ([\^v]) (\S+)$} $text] {
        set delays [split $values :]
        foreach corner $corners index [lsearch -all $corners *] {
          set shortened [expr { [lindex $delays [expr { 2 * $index }]] - [dict get $margins $corner $name] / 0.95 }]
          set_assigned_delay -cell [expr { $sense eq "^" ? "-rise" : "-fall" }] -min -scene $corner \
            -from $from -to $to $shortened
        }
      }
      incr count
    }
  }
  utl::info FLW 109 "$count lane outputs timed for hold from the lane mean"
}

proc level_hold_end {} {
  sta::remove_delay_slew_annotations
}

# -----------------------------------------------------------------------------
# Input port buffers on failing paths
# -----------------------------------------------------------------------------
# An input's port buffer stands by its loads, so the port drives the wire. On
# in_valid that wire took 98 ps and the path into a clock gate's enable missed
# setup by 16.7 ps (run T20). A port buffer whose output has negative setup
# slack moves to its port, and the legalization puts it on the nearest free
# site.
proc move_failing_port_buffers { block } {
  set moved 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if { ![string match portbuf* [$buffer getName]] } {
      continue
    }
    set slack [get_property [get_pins [$buffer getName]/Y] slack_max]
    if { ![string is double -strict $slack] || $slack >= 0 } {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    incr moved
    utl::info FLW 106 [format "%s moved to port %s, setup slack %.1f ps" [$buffer getName] [$bterm getName] $slack]
  }
  return $moved
}

# -----------------------------------------------------------------------------
# Output ports far from their drivers
# -----------------------------------------------------------------------------
# write_timing_model gives an output its driver's delay table and loses most
# of the wire beyond it. The scan outputs' port buffers stood at the lanes,
# up to 233 um from their ports, where the wire alone took 132 ps and left a
# 417 ps edge at the port, and the top's view gave their clock to output up
# to 17.4 ps early against flat timing (run T29). An output whose driver
# stands more than ECO_PORT_WIRE_UM from its port gets a buffer of its own at
# the port, and repair_design then repeats the wire ahead of it.
proc buffer_far_outputs { block buffer_cell limit prefix } {
  set dbu      [$block getDbUnitsPerMicron]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y
    lassign [$driver getAvgXY] found x y
    set distance [expr { (abs($x - $port_x) + abs($y - $port_y)) / double($dbu) }]
    if { $distance <= $limit } {
      continue
    }
    set buffer $prefix$inserted
    insert_buffer \
      -buffer_cell $buffer_cell \
      -load_pins   [list [sta::find_pin [$bterm getName]]] \
      -location    [list [expr { $port_x / double($dbu) }] [expr { $port_y / double($dbu) }]] \
      -buffer_name $buffer \
      -net_name    ${buffer}_net
    incr inserted
    utl::info FLW 126 [format "%s buffered at its port, %.1f um from its driver %s" \
                         [$bterm getName] $distance [[$driver getInst] getName]]
  }
  utl::info FLW 127 "$inserted output ports buffered at the port"
  return $inserted
}

# The first round splits the leaves and buffers the ports, the second one
# moves the queue's clock pins and failing port buffers
if { $eco_stage eq "5_3_eco" } {
  set threshold [expr { [info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 0 }]
  if { $threshold > 0 } {
    split_clock_leaves $block $threshold $::env(ECO_CLOCK_SPAN_UM) clkleaf_eco
  }

  # Sign-off found 56 ports meeting logic (run T18): input nets that hold
  # repair had split between a delay cell and logic, and scan ports that ran
  # straight to a lane or from a flop that also drives logic.
  buffer_port_nets $block BUFx2_ASAP7_75t_$::primary_vt portbuf
  buffer_far_outputs $block BUFx2_ASAP7_75t_$::primary_vt $::env(ECO_PORT_WIRE_UM) portend
} else {
  buffer_queue_clocks $block clkqueue_eco
  move_failing_port_buffers $block
}
