# =============================================================================
# handoff_sdc.tcl
# Port budget references of a released level
# =============================================================================

set corners $::env(HANDOFF_CORNERS)
set out     $::env(HANDOFF_OUT)

source $::env(FLOW_DIR)/common/platform_files.tcl

# -----------------------------------------------------------------------------
# Views, layout and parasitics
# -----------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins, which are harmless
suppress_message STA 1212

if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $::env(HANDOFF_MACRO_LIBS_$corner)] {
    if { [llength $corners] > 1 } {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  if { [llength $corners] > 1 } {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  } else {
    read_spef $::env(HANDOFF_SPEF)
  }
}

# -----------------------------------------------------------------------------
# Mode constraints, read as sign-off reads them
# -----------------------------------------------------------------------------
# Shift mode's scan enable holds the clock gates open, and sign-off counts
# their registers into the mean, so the gates must pass the clock here too.
source [file join [file dirname [info script]] clock_gate_case.tcl]

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# Each budget variable holds the words that at_mean_arrival returned. A
# clock that is not propagated would give no reference pin.
set references {}
foreach name [lsort [info globals]] {
  if { [array exists ::$name] } {
    continue
  }
  set value [set ::$name]
  if { [catch { llength $value } count] || $count == 0 || [lindex $value 0] ne "-clock" } {
    continue
  }
  if { $count != 4 || [lindex $value 2] ne "-reference_pin" } {
    error "budget variable $name has no reference pin: $value"
  }
  set pin   [lindex $value 3]
  set label [get_full_name $pin]
  set found [get_pins -quiet $label]
  if { [llength $found] != 1 || [get_full_name [lindex $found 0]] ne $label } {
    error "reference pin $label of $name is not found again by its name"
  }
  lappend references [list $name [lindex $value 1] $label $pin]
}
if { [llength $references] == 0 } {
  error "no port budget variable in $::env(HANDOFF_SDC)"
}

# -----------------------------------------------------------------------------
# Clock arrival at a register, midway between early and late
# -----------------------------------------------------------------------------
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path == "NULL" } {
      error "no $side clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# With several corners loaded, the session only names each register. With
# one, it also gives the corner's mean and the offsets from it of its own
# choice and of the register that the session with every corner named.
if { [llength $corners] == 1 } {
  set stream [open $::env(HANDOFF_RESOLVED)]
  set resolved {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line kind name clock label
    dict set resolved $name $label
  }
  close $stream
}

set stream [open $out w]
foreach entry $references {
  lassign $entry name clock label pin
  if { [llength $corners] > 1 } {
    puts $stream [list reference $name $clock $label]
    continue
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set mean  [mean_clock_arrival $clock]
  if { ![dict exists $resolved $name] } {
    error "$name is not in $::env(HANDOFF_RESOLVED)"
  }
  set given [dict get $resolved $name]
  set other [get_pins -quiet $given]
  if { [llength $other] != 1 } {
    error "register $given of $name is not in the design"
  }
  puts $stream [list measure $name $clock $corners [format %.2f $mean] \
                  $label [format %.2f [expr { [arrival $pin] - $mean }]] \
                  $given [format %.2f [expr { [arrival [lindex $other 0]] - $mean }]]]
}
close $stream
