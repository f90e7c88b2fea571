# =============================================================================
# port_buffers.tcl
# A buffer of its own between each port and the logic behind it
# =============================================================================

# A port's net passes the check when every cell on it, the driver of an
# output included, is a buffer or an inverter. Hold buffers that the repair put on an input
# net and the scan ports that run straight to a lane do not, so such a port
# gets a buffer of its own: an input's buffer takes all of the net's loads,
# and an output's buffer drives the port alone.
proc port_net_is_buffered { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![regexp {^(BUF|HB|INV)} [$master getName]] } {
      return 0
    }
  }
  return 1
}

proc buffer_port_nets { block buffer_cell prefix } {
  set dbu      [$block getDbUnitsPerMicron]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getITerms]] == 0 || [port_net_is_buffered $net] } {
      continue
    }
    # The rows at the ports are full, so an input's buffer goes to its loads
    # and an output's to its driver (run T19)
    set name   [$bterm getName]
    set buffer $prefix$inserted
    set x 0
    set y 0
    set cells 0
    foreach iterm [$net getITerms] {
      if { [$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr { $x + $pin_x }]
        set y [expr { $y + $pin_y }]
        incr cells
      }
    }
    if { $cells == 0 } {
      utl::error FLW 97 "port $name has no cell to place its buffer by"
    }
    set location [list [expr { $x / $cells / double($dbu) }] [expr { $y / $cells / double($dbu) }]]
    if { [$bterm getIoType] eq "INPUT" } {
      set loads [lmap iterm [$net getITerms] { sta::find_pin [$iterm getName] }]
    } else {
      set loads [list [sta::find_pin $name]]
    }
    insert_buffer \
      -buffer_cell $buffer_cell \
      -load_pins   $loads \
      -location    $location \
      -buffer_name $buffer \
      -net_name    ${buffer}_net
    incr inserted
  }
  set left {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
         && [llength [$net getITerms]] > 0 && ![port_net_is_buffered $net] } {
      lappend left [$bterm getName]
    }
  }
  if { [llength $left] > 0 } {
    utl::error FLW 98 "ports still meet logic after $inserted port buffers: [lrange $left 0 9]"
  }
  utl::info FLW 99 "$inserted port buffers inserted"
  return $inserted
}
