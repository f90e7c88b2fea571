# =============================================================================
# hold.tcl
# Hold repair with the kit's delay cells
# =============================================================================

# The platform's *xp* pattern bars the HB delay cells, which give more delay
# for their area than the smallest buffer. They are allowed for hold repair
# alone, and a level can name fewer of them in HOLD_CELLS.
proc repair_hold { margin } {
  set pattern {HB*xp67_ASAP7_75t_*}
  if { [info exists ::env(HOLD_CELLS)] } {
    set pattern $::env(HOLD_CELLS)
  }
  set delay_cells [get_lib_cells $pattern]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells

  # The repair takes the one cell with the most delay for its area, and
  # leaves alone an endpoint whose setup slack is below that cell's delay,
  # such as a lane's chain head (run L10). The smallest delay cell then
  # takes what is left.
  if { [sta::worst_slack -min] < $margin } {
    set smallest [get_lib_cells HB1xp67_ASAP7_75t_*]
    unset_dont_use $smallest
    repair_timing -hold -hold_margin $margin
    set_dont_use $smallest
  }
}

# -----------------------------------------------------------------------------
# Hold cells sized to their shortfall
# -----------------------------------------------------------------------------
# The repair inserts whole delay cells, and one round put an HB2xp67 on a
# path that was 0.8 ps short, which then missed setup once extracted (run
# T32). Each new cell takes the fastest buffer or delay cell that still
# leaves its pin's hold slack at the margin, at every corner loaded.
proc size_hold_cells { cells margin } {
  set candidates {}
  foreach pattern {BUFx2_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*} {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [string match $pattern [$master getName]] } {
          lappend candidates $master
        }
      }
    }
  }

  set resized 0
  foreach inst $cells {
    set pin      [get_pins [$inst getName]/Y]
    set original [$inst getMaster]
    set best     $original
    set best_slack [get_property $pin slack_min]
    if { ![string is double -strict $best_slack] || $best_slack < $margin } {
      continue
    }
    foreach master $candidates {
      $inst swapMaster $master
      set slack [get_property $pin slack_min]
      if { [string is double -strict $slack] && $slack >= $margin && $slack < $best_slack } {
        set best $master
        set best_slack $slack
      }
    }
    $inst swapMaster $best
    if { $best != $original } {
      incr resized
    }
  }
  return $resized
}

# -----------------------------------------------------------------------------
# Port reference offset
# -----------------------------------------------------------------------------
# With several corners loaded, at_mean_arrival takes the register nearest the
# mean at every corner as the ports' reference pin, while a sign-off session
# of one corner takes the one nearest that corner's mean. T33's FF hold at
# pbuf_in[17] read 5.9 ps here and 4.3 ps in sign-off, with the same
# parasitics, from a reference 1.6 ps later at FF. This is the largest such
# offset, in ps, by which a port path's slack here can differ from sign-off.
proc reference_offset {} {
  set offset 0.0
  foreach key [array names ::clock_arrival::chosen] {
    set pin   $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set means [lindex [::clock_arrival::measure $clock] 2]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $times $clock] } {
      continue
    }
    dict for {scene time} [dict get $times $clock] {
      if { [dict exists $means $scene] } {
        set offset [expr { max($offset, abs([sta::time_sta_ui [expr { $time - [dict get $means $scene] }]])) }]
      }
    }
  }
  return $offset
}
