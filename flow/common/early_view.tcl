# =============================================================================
# early_view.tcl
# Hold-side timing view from a written timing model
# =============================================================================

# The model's rising_edge cell_rise and cell_fall tables of each output take
# the earliest arrival. Input arcs stay, since hold_rising is already the
# hold-side arc.
proc write_early_view { model_path early_path {late_path ""} } {
  set early_name [file rootname [file tail $early_path]]
  set tolerance  0.5

  set stream [open $model_path]
  set lines [split [read $stream] \n]
  close $stream

  # A failed session must leave no early view that make would take as current
  file delete $early_path

  # ---------------------------------------------------------------------------
  # Clock to output tables of the model
  # ---------------------------------------------------------------------------
  set pins      {}
  set pin       ""
  set direction ""
  set type      ""
  set table     ""
  set index     {}
  set number    0
  foreach line $lines {
    if { [regexp {^\s*pin\("(.+)"\) \{$} $line -> pin] } {
      set direction ""
    } elseif { [regexp {^\s*bus\("(.+)"\) \{$} $line] } {
      set pin ""
    } elseif { [regexp {^\s*direction : (\w+);} $line -> direction] } {
    } elseif { $pin ne "" && [regexp {^\s*capacitance : ([-+.0-9eE]+);} $line -> value] } {
      set capacitance($pin) $value
    } elseif { [regexp {^\s*timing\(\) \{$} $line] } {
      set type ""
    } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
      if { $direction == "output" && $type == "falling_edge" } {
        error "$model_path: $pin has a falling_edge arc, which the early view does not cover"
      }
    } elseif { [regexp {^\s*(\w+)\(\w+\) \{$} $line -> table] } {
      set index {}
    } elseif { [regexp {^\s*index_1\("(.*)"\);} $line -> values] } {
      set index [split [string map {" " ""} $values] ,]
    } elseif { $direction == "output" && $type == "rising_edge" && $table in {cell_rise cell_fall}
               && [regexp {^\s*values\("(.*)"\);} $line -> values] } {
      # The worst arrival at an output spans every clock, so an output may
      # have one clocked arc only
      set edge [expr { $table == "cell_rise" ? "rise" : "fall" }]
      if { [info exists table_line($pin,$edge)] } {
        error "$model_path: $pin has more than one clock to output arc"
      }
      if { [llength $index] == 0 } {
        error "$model_path: the $table table of $pin has no load index"
      }
      set table_line($pin,$edge)  $number
      set table_index($pin,$edge) $index
      set table_value($pin,$edge) [split $values ,]
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
    incr number
  }
  if { [llength $pins] == 0 } {
    error "$model_path: no clock to output arc"
  }

  # One load list per output, and one output per net
  foreach pin $pins {
    if { ![info exists table_line($pin,rise)] || ![info exists table_line($pin,fall)] } {
      error "$model_path: $pin lacks a cell_rise or cell_fall table"
    }
    if { $table_index($pin,rise) != $table_index($pin,fall) } {
      error "$model_path: the rise and fall tables of $pin have different load indices"
    }
    if { ![info exists capacitance($pin)] } {
      error "$model_path: $pin has no capacitance"
    }
    set net [[[sta::find_pin $pin] term] net]
    if { $net == "NULL" } {
      error "output $pin has no net"
    }
    set name [get_full_name $net]
    if { [info exists net_pin($name)] && $table_index($net_pin($name),rise) != $table_index($pin,rise) } {
      error "outputs $net_pin($name) and $pin share net $name with different load indices"
    }
    set net_pin($name) $pin
    set net_of($pin)   $net
  }

  # ---------------------------------------------------------------------------
  # Arrivals as the model takes them
  # ---------------------------------------------------------------------------
  # write_timing_model sets port loads and derates aside. Each entry is the
  # arrival at zero port load, plus the driver's table delay at the index load
  # less that at the output pin's capacitance, and the early entries follow
  # the same sum. A sweep of port loads is no substitute, since this OpenSTA
  # then keeps or drops a port net's parasitics depending on what was timed
  # before (run L15). A load set on the net overrides them in every case.
  unset_timing_derate
  set_load 0 [all_outputs]
  set arrival(parasitic) [output_arrivals $pins]

  foreach pin $pins {
    set_load -subtract_pin_load $capacitance($pin) $net_of($pin)
  }
  set arrival(own) [output_arrivals $pins]

  set points 0
  foreach pin $pins {
    set points [expr { max($points, [llength $table_index($pin,rise)]) }]
  }
  for { set point 0 } { $point < $points } { incr point } {
    set swept {}
    foreach pin $pins {
      if { $point < [llength $table_index($pin,rise)] } {
        set_load -subtract_pin_load [lindex $table_index($pin,rise) $point] $net_of($pin)
        lappend swept $pin
      }
    }
    set arrival($point) [output_arrivals $swept]
  }

  # ---------------------------------------------------------------------------
  # Early tables, late ones as the check
  # ---------------------------------------------------------------------------
  # The latest arrival taken the same way must give the model's own entry
  # within 0.5 ps, or the session stops without an early view.
  set worst_offset 0.0
  set worst_text   ""
  set misses       0
  set least_gap    ""
  set most_gap     ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set early_values {}
      set point 0
      foreach value $table_value($pin,$edge) {
        foreach bound {max min} {
          set key "$pin $edge $bound"
          set delay($bound) [expr { [dict get $arrival(parasitic) $key] + [dict get $arrival($point) $key]
                                    - [dict get $arrival(own) $key] }]
        }
        set offset [expr { $delay(max) - $value }]
        if { abs($offset) > abs($worst_offset) } {
          set worst_offset $offset
          set worst_text   "$pin $edge at [lindex $table_index($pin,$edge) $point] fF"
        }
        if { abs($offset) > $tolerance } {
          incr misses
        }
        set gap [expr { $delay(max) - $delay(min) }]
        if { $least_gap eq "" || $gap < $least_gap } {
          set least_gap $gap
        }
        if { $most_gap eq "" || $gap > $most_gap } {
          set most_gap $gap
        }
        lappend early_values [format %.5f $delay(min)]
        incr point
      }
      set line [lindex $lines $table_line($pin,$edge)]
      regsub {values\(".*"\)} $line "values(\"[join $early_values ,]\")" line
      lset lines $table_line($pin,$edge) $line
    }
  }
  puts [format "%s: %d outputs, late tables reproduced within %.3f ps (%s), early below late by %.2f to %.2f ps" \
          $early_name [llength $pins] [expr { abs($worst_offset) }] $worst_text $least_gap $most_gap]
  if { $misses > 0 } {
    error [format "%s: %d late table entries not reproduced within %.1f ps, worst %+.3f ps at %s" \
             $early_name $misses $tolerance $worst_offset $worst_text]
  }

  # ---------------------------------------------------------------------------
  # Same as the late view elsewhere
  # ---------------------------------------------------------------------------
  # A session of its own may round a table value differently in the last
  # digit, so the late view's lines are taken wherever the two agree.
  set library_line [lsearch -regexp $lines {^library \(}]
  lset lines $library_line "library ($early_name) \{"
  if { $late_path != "" } {
    set stream [open $late_path]
    set late_lines [split [read $stream] \n]
    close $stream
    if { [llength $late_lines] != [llength $lines] } {
      error "$early_name has [llength $lines] lines and $late_path [llength $late_lines]"
    }
    set skipped($library_line) 1
    foreach pin $pins {
      set skipped($table_line($pin,rise)) 1
      set skipped($table_line($pin,fall)) 1
    }
    set number 0
    set merged {}
    foreach line $lines late_line $late_lines {
      if { [info exists skipped($number)] } {
        lappend merged $line
      } elseif { $line eq $late_line || [lines_agree $line $late_line 0.001] } {
        lappend merged $late_line
      } else {
        error "$early_name differs from $late_path outside the clock to output delays at line [expr { $number + 1 }]"
      }
      incr number
    }
    set lines $merged
  }

  set stream [open $early_path w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# Earliest and latest arrival at each output, after the loads just set
proc output_arrivals { pins } {
  sta::find_timing
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    foreach edge {rise fall} {
      foreach bound {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $bound]
        if { $path == "NULL" } {
          error "no $bound $edge arrival at output $pin"
        }
        dict set arrivals "$pin $edge $bound" [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  return $arrivals
}

# Two lines alike but for numbers that differ by no more than the tolerance
proc lines_agree { line other tolerance } {
  set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  if { [regsub -all -- $number $line "#"] ne [regsub -all -- $number $other "#"] } {
    return 0
  }
  foreach value [regexp -all -inline -- $number $line] other_value [regexp -all -inline -- $number $other] {
    if { abs([scan $value %g] - [scan $other_value %g]) > $tolerance } {
      return 0
    }
  }
  return 1
}
