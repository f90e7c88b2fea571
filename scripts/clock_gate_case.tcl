# =============================================================================
# clock_gate_case.tcl
# Case analysis that keeps clock gates open
# =============================================================================

# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# so shift mode's scan enable would leave every gated register unclocked.
# Such a constant is set instead on the pins that it reaches through buffers
# and inverters, except those gate enables, which then pass the clock as a
# gate held open does. Other constants are set as the SDC gives them.
proc held_loads {pin value} {
  set kept    {}
  set gates   {}
  set pending [list $pin $value]
  set seen    {}
  while {[llength $pending]} {
    set pending [lassign $pending pin value]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_leaf] || ![$load is_load]} {
        continue
      }
      set cell [[$load instance] liberty_cell]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set output [get_pins -of_objects [$load instance] -filter "direction == output"]
        lappend pending [lindex $output 0] [expr {[get_property $cell is_inverter] ? 1 - $value : $value}]
      } elseif {$value == 1 && [string match ICG* [get_name $cell]] && [$load port_name] in {ENA SE}} {
        lappend gates $load
      } else {
        lappend kept [list $load $value]
      }
    }
    $connected finish
  }
  return [list $kept $gates]
}

set held_gates {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global held_gates
  foreach object $objects {
    if {$value ni {0 1} || [sta::object_type $object] ne "Port"} {
      sdc_set_case_analysis $value $object
      continue
    }
    lassign [held_loads [sta::find_pin [get_full_name $object]] $value] kept gates
    if {![llength $gates]} {
      sdc_set_case_analysis $value $object
      continue
    }
    lappend held_gates {*}$gates
    set pins {0 {} 1 {}}
    foreach entry $kept {
      lassign $entry pin constant
      dict lappend pins $constant $pin
    }
    dict for {constant list} $pins {
      if {[llength $list]} {
        sdc_set_case_analysis $constant $list
      }
    }
  }
}
