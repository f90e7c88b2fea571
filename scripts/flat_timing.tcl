# =============================================================================
# flat_timing.tcl
# Flat timing of both levels, one corner and mode
# =============================================================================

set level         $::env(FLAT_LEVEL)
set mode          $::env(FLAT_MODE)
set timing_corner $::env(CORNER)
set corner_suffix [string tolower $timing_corner]
set suffix        ${mode}_$corner_suffix
set flat_dir      $::env(FLAT_DIR)
set started       [clock seconds]
set results       {}
set failed        0

file mkdir $flat_dir

proc check {name passed detail} {
  global results failed
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failed
  }
  lappend results [format "%s %-28s %s" $verdict $name $detail]
}

proc finish {report_file lines} {
  global results failed level mode timing_corner started
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  set stream [open $report_file w]
  puts $stream [join $lines \n]
  puts $stream ""
  puts $stream [join $results \n]
  puts $stream [format "elapsed_s %d" [expr {[clock seconds] - $started}]]
  puts $stream "FLAT TIMING $level $mode $timing_corner $verdict"
  close $stream
  puts [join $results \n]
  puts "FLAT TIMING $level $mode $timing_corner $verdict"
  exit [expr {$failed ? 1 : 0}]
}

# A figure from a property, or an empty string when the pin has no path
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Path, size and time of a file, so that later readers can tell stale figures
proc identity {path} {
  return [list [file normalize $path] [file size $path] \
            [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set header [list "corner $timing_corner, $mode mode"]
if {$level eq "pme_lane"} {
  set report_file $flat_dir/lane_alone_$suffix.txt
  set input_names {lane_netlist lane_spef lane_sdc}
  set inputs [list $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(LANE_SDC)]
} else {
  set report_file  $flat_dir/flat_timing_$suffix.txt
  set lane_figures $flat_dir/lane_alone_$suffix.tcl
  set input_names {lane_netlist lane_spef top_netlist top_spef top_sdc lane_figures}
  set inputs [list $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) \
                $lane_figures]
}

set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
check inputs [expr {[llength $missing] == 0}] "missing: [expr {[llength $missing] ? $missing : {none}}]"
if {[llength $missing]} {
  finish $report_file $header
}

set sources {}
foreach name $input_names path $inputs {
  dict set sources $name [identity $path]
  lappend header [format "%-13s %s" $name [join [dict get $sources $name] "  "]]
}
lappend header ""

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/platform_files.tcl

# The kit's Liberty has timing groups on output pins, which are harmless
suppress_msg 1212

foreach lib [concat $cell_libs($timing_corner) $macro_libs($timing_corner)] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
# Each lane instance takes the lane's own parasitics under its path, and the
# top's parasitics end at the lane pins, where the two networks join.
# link_design returns quietly when a cell is missing, so the link is judged
# by the network it leaves.
set link_error [catch {
  read_verilog $::env(LANE_NETLIST)
  if {$level eq "pme_top"} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design -no_black_boxes $level
  if {![sta::network_is_linked]} {
    error "$level not linked, see the warnings above"
  }
} message]
check link [expr {!$link_error}] [expr {$link_error ? $message : "$level linked"}]
if {$link_error} {
  finish $report_file $header
}

sta::redirect_string_begin
set spef_error [catch {
  if {$level eq "pme_lane"} {
    read_spef $::env(LANE_SPEF)
  } else {
    read_spef $::env(TOP_SPEF)
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  }
} message]
set spef_messages [sta::redirect_string_end]
if {$spef_error} {
  check parasitics_read 0 $message
  finish $report_file [concat $header [list $spef_messages]]
}
set spef_warnings [regexp -all -line {^(Warning|Error).*$} $spef_messages]
check parasitics_read [expr {$spef_warnings == 0}] "$spef_warnings warnings while reading"

# Drivers without a load are left out of the extraction, which is right.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set loads 0
  if {$pin ne "NULL"} {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
  }
  if {$loads > 0 || $pin eq "NULL"} {
    lappend unannotated $name
  }
}
check parasitics_annotated [expr {[llength $unannotated] == 0}] \
  "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 9]"

# -----------------------------------------------------------------------------
# Case analysis around clock gates
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_gate_case.tcl]

# -----------------------------------------------------------------------------
# Port budget reference of the top
# -----------------------------------------------------------------------------
# The top SDC counts its port budgets from the register nearest the mean clock
# arrival (at_mean_arrival). At the top level the lanes are hard macros, so
# that mean is taken over the top's own registers; flat, the lanes' flops
# would join it and move the chip ports' reference about 50 ps later, which
# put in_valid 23.3 ps short of its budget at SS (run T23). The flat top session keeps the
# top level's meaning: after the SDC's helper is read, its register list
# leaves out the clock pins inside the lane instances.
if {$level eq "pme_top"} {
  rename source flat_source
  proc source {args} {
    set result [uplevel 1 [list flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::clock_arrival::latencies] ne ""} {
      if {[info procs ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies ""
      }
      rename ::clock_arrival::latencies ::clock_arrival::all_latencies
      proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [all_latencies $skip] {
          dict for {pin corners} $pins {
            if {![string match u_lane*/* [sta::get_full_name $pin]]} {
              dict set found $clock $pin $corners
            }
          }
        }
        return $found
      }
      incr ::flat_reference_top_only
    }
    return $result
  }
  set ::flat_reference_top_only 0
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
set sdc_file [expr {$level eq "pme_lane" ? $::env(LANE_SDC) : $::env(TOP_SDC)}]
sta::redirect_string_begin
set sdc_error [catch {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]
set sdc_messages [sta::redirect_string_end]
if {$sdc_error} {
  check sdc_read 0 $message
  finish $report_file [concat $header [list $sdc_messages]]
}
set unmatched [regexp -all -line {^.*not found.*$} $sdc_messages]
if {$level eq "pme_top"} {
  check budget_reference_top [expr {$::flat_reference_top_only > 0}] \
    "port budget reference over the top's own registers ($::flat_reference_top_only helper reads)"
}
check sdc_names [expr {$unmatched == 0}] "$unmatched unmatched names in [file tail $sdc_file]"
if {[llength $held_gates]} {
  lappend header "[llength $held_gates] clock gate enables held at 1 by case analysis are left free, so that the gates pass the clock"
  lappend header ""
}

set period [get_property [get_clocks clk] period]

# Port delays and uncertainties as the session holds them, read back from
# the SDC that it writes
set written_sdc $flat_dir/constraints_${level}_$suffix.sdc
write_sdc -no_timestamp $written_sdc

set port_budgets {}
set uncertainty {}
set stream [open $written_sdc]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_clock_uncertainty(?: -(setup|hold))? (\S+) (?:\[get_clocks \{)?clk\}?\]?$} $line -> side value]} {
    foreach name [expr {$side eq "" ? {setup hold} : $side}] {
      dict set uncertainty $name $value
    }
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{(.+)\}\]$} $line -> direction value options ports]} {
    continue
  }
  set clock     [expr {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> name] ? $name : "-"}]
  set reference [expr {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> name] ? $name : "-"}]
  set sides     [expr {[regexp -- {-max} $options] ? "max" : ([regexp -- {-min} $options] ? "min" : "max min")}]
  set prefix    [expr {$direction eq "input" ? "in" : "out"}]
  foreach port $ports {
    dict set port_budgets $port clock $clock
    dict set port_budgets $port reference $reference
    foreach side $sides {
      set key ${prefix}_$side
      if {[dict exists $port_budgets $port $key]} {
        set value [expr {$side eq "max" ? max($value, [dict get $port_budgets $port $key]) \
                           : min($value, [dict get $port_budgets $port $key])}]
      }
      dict set port_budgets $port $key $value
    }
  }
}
close $stream
check port_budgets_read [expr {[dict size $port_budgets] > 0 && [dict size $uncertainty] == 2}] \
  "[dict size $port_budgets] ports with delays and clk uncertainty '$uncertainty' in [file tail $written_sdc]"
if {[dict size $uncertainty] != 2} {
  finish $report_file $header
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# Flip-flop clock pins and every clock pin of the SRAM macros, with the late
# and early arrival of the rising edge
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [[$pin instance] liberty_cell] is_memory]} {
    continue
  }
  dict set sinks [get_full_name $pin] [list flop $pin]
}

set memory_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memory_cells [get_name $cell]
  }
}
foreach name [lsort -unique $memory_cells] {
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property [$pin liberty_port] is_clock]} {
        dict set sinks [get_full_name $pin] [list macro $pin]
      }
    }
  }
}

set unclocked {}
dict for {name sink} $sinks {
  lassign $sink kind pin
  set clocks {}
  foreach clock [get_property $pin clock_domains] {
    lappend clocks [get_name $clock]
  }
  set late  [figure $pin arrival_max_rise]
  set early [figure $pin arrival_min_rise]
  if {[llength $clocks] != 1 || $late eq "" || $early eq ""} {
    lappend unclocked $name
    dict unset sinks $name
    continue
  }
  dict set sinks $name [list $kind [lindex $clocks 0] $late $early]
}
check clock_sinks [expr {[llength $unclocked] == 0 && [dict size $sinks] > 0}] \
  "[dict size $sinks] clocked, [llength $unclocked] without exactly one clock [lrange $unclocked 0 9]"

# Sinks of one clock and kind, under an instance path or, with an empty
# prefix, outside the lanes, as {name late early} with the prefix removed
proc group_sinks {sinks prefix kinds clock} {
  set found {}
  dict for {name sink} $sinks {
    lassign $sink kind sink_clock late early
    if {$sink_clock ne $clock || $kind ni $kinds} {
      continue
    }
    if {$prefix eq "" ? [string match u_lane*/* $name] : ![string match $prefix* $name]} {
      continue
    }
    lappend found [list [string range $name [string length $prefix] end] $late $early]
  }
  return $found
}

# Late arrivals of the sinks under an instance path, relative to an origin
proc latencies {sinks prefix kinds origin} {
  set found {}
  foreach entry [group_sinks $sinks $prefix $kinds clk] {
    lassign $entry name late early
    dict set found $name [expr {$late - $origin}]
  }
  return $found
}

proc spread {values} {
  if {![llength $values]} {
    return [list 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# The edge at the lane clock pin, and the wire from there to the lane's own
# first clock loads. Latencies count from the edge as it leaves the pin's
# driver, at both levels:
# - Alone, the SDC's driving cell drives the clk port. OpenSTA adds only its
#   load-dependent delay (3.4 ps for BUFx4_ASAP7_75t_R at FF, run L13, where
#   the same cell in place took 19.7 ps) and gives the port's own net no wire
#   delay, so the edge leaves the driver at the first load's arrival.
# - Flat, a lane pin has no timing node of its own, and the edge is taken at
#   the output of the top cell that drives it; its wire to the lane's first
#   loads is timed. Runs T21 to T25 took the input of that cell, which counted
#   its whole delay against the driving cell's load-dependent part alone.
# The entry column gives the driving cell's delay alone, and the wire delay
# from the driver to the first load in place.
proc clock_entry {pin prefix} {
  set origin ""
  set driver ""
  set first  ""
  set port   ""
  if {[$pin is_top_level_port]} {
    set port   [figure $pin arrival_max_rise]
    set driver "port [get_full_name $pin]"
  }
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    set name  [get_full_name $other]
    if {[$other is_top_level_port]} {
      set port   [figure $other arrival_max_rise]
      set driver "port $name"
    } elseif {[$other is_leaf] && [string match $prefix* $name] && [$other is_load]} {
      set arrival [figure $other arrival_max_rise]
      if {$arrival ne "" && ($first eq "" || $arrival < $first)} {
        set first $arrival
      }
    } elseif {[$other is_leaf] && [$other is_driver]} {
      set origin [figure $other arrival_max_rise]
      set driver "[get_full_name [$other instance]] ([get_name [[$other instance] liberty_cell]])"
    }
  }
  $connected finish
  set entry ""
  if {$port ne "" && $first ne ""} {
    set origin $first
    set entry  [expr {$first - $port}]
  } elseif {$origin ne "" && $first ne ""} {
    set entry [expr {$first - $origin}]
  }
  return [list $origin $driver $entry]
}

# Whole arrival report of sink groups, each sorted by its latest arrival.
# The clk groups add up to the core line, and other clocks follow it.
proc arrival_report {file title groups sinks} {
  set core_rows  {}
  set other_rows {}
  set details    {}
  set section    2
  set core_late  {}
  set core_early {}
  set row_format "   %-26s %6d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f %8.1f %7.1f"
  foreach {label prefix kinds clock} $groups {
    set entries [lsort -real -index 1 [group_sinks $sinks $prefix $kinds $clock]]
    set late  [lmap entry $entries {lindex $entry 1}]
    set early [lmap entry $entries {lindex $entry 2}]
    lassign [spread $late] count late_min late_mean late_max
    lassign [spread $early] count early_min early_mean early_max
    set row [format $row_format $label $count $late_min $late_mean $late_max [expr {$late_max - $late_min}] \
               $early_min $early_mean $early_max [expr {$early_max - $early_min}]]
    if {$clock eq "clk"} {
      lappend core_late  {*}$late
      lappend core_early {*}$early
      lappend core_rows $row
    } else {
      lappend other_rows $row
    }
    lappend details "" "$section. $label, by latest arrival (ps)"
    lappend details [format "   %8s %8s  %s" late early pin]
    foreach entry $entries {
      lassign $entry name late_arrival early_arrival
      lappend details [format "   %8.1f %8.1f  %s%s" $late_arrival $early_arrival $prefix $name]
    }
    incr section
  }
  lassign [spread $core_late] count late_min late_mean late_max
  lassign [spread $core_early] count early_min early_mean early_max
  lappend core_rows [format $row_format "all core sinks (clk)" $count $late_min $late_mean $late_max \
                       [expr {$late_max - $late_min}] $early_min $early_mean $early_max [expr {$early_max - $early_min}]]

  set stream [open $file w]
  puts $stream [join $title \n]
  puts $stream "1. Summary (ps)"
  puts $stream [format "   %-26s %6s %8s %8s %8s %7s %8s %8s %8s %7s" group sinks "late min" mean max skew \
                  "early min" mean max skew]
  puts $stream [join [concat $core_rows $other_rows] \n]
  puts $stream [join $details \n]
  close $stream
}

# Worst slack and timed endpoints of the paths through one pin
proc paths_through {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set endpoints {}
  set worst ""
  foreach end $ends {
    dict set endpoints [get_full_name [$end pin]] 1
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list [dict size $endpoints] $worst [lindex [dict keys $endpoints] 0]]
}

# Paths through scan pins: one table row and the figures for a check
proc scan_path_rows {pins} {
  set rows {}
  set figures {}
  foreach pin $pins {
    lassign [paths_through $pin max] setup_count setup_worst setup_end
    lassign [paths_through $pin min] hold_count hold_worst hold_end
    set endpoint [expr {$setup_end ne "" ? $setup_end : ($hold_end ne "" ? $hold_end : "-")}]
    set state [expr {$setup_count || $hold_count ? "timed" : "not timed"}]
    lappend rows [format "   %-22s %6d %9s %6d %9s  %-10s %s" [get_full_name $pin] \
                    $setup_count [expr {$setup_worst eq "" ? "-" : [format %.1f $setup_worst]}] \
                    $hold_count [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}] $state $endpoint]
    lappend figures [list [get_full_name $pin] $setup_count $setup_worst $hold_count $hold_worst]
  }
  return [list $rows $figures]
}

proc scan_path_header {} {
  return [format "   %-22s %6s %9s %6s %9s  %-10s %s" pin setup slack hold slack state "first endpoint"]
}

# What the scan enable's case analysis leaves of the scan paths in func mode
proc scan_path_note {figures} {
  set untimed {}
  foreach entry $figures {
    lassign $entry pin setup_count setup_worst hold_count hold_worst
    if {!$setup_count || !$hold_count} {
      lappend untimed $pin
    }
  }
  if {![llength $untimed]} {
    return "   Every scan pin above has timed setup and hold paths, so the case analysis on scan_en removes none."
  }
  return "   The case analysis on scan_en leaves no timed setup or hold path through: $untimed"
}

# In shift mode the scan paths carry the data, so each pin must reach a timed
# endpoint on both sides and meet it
proc judge_scan_paths {name figures} {
  set untimed {}
  set worst_setup ""
  set worst_hold  ""
  foreach entry $figures {
    lassign $entry pin setup_count setup_worst hold_count hold_worst
    if {!$setup_count || !$hold_count} {
      lappend untimed $pin
      continue
    }
    if {$worst_setup eq "" || $setup_worst < $worst_setup} { set worst_setup $setup_worst }
    if {$worst_hold eq "" || $hold_worst < $worst_hold} { set worst_hold $hold_worst }
  }
  set passed [expr {![llength $untimed] && [llength $figures] && $worst_setup >= 0 && $worst_hold >= 0}]
  check $name $passed [format "%d pins, setup %s ps, hold %s ps, untimed: %s" [llength $figures] \
                         [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}] \
                         [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}] \
                         [expr {[llength $untimed] ? $untimed : "none"}]]
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# =============================================================================
# Lane alone
# =============================================================================
if {$level eq "pme_lane"} {
  set lines $header
  lassign [clock_entry [sta::find_pin clk] ""] origin driver entry
  set lane_latency [latencies $sinks "" {flop macro} $origin]
  lassign [spread [dict values $lane_latency]] count minimum mean maximum

  # The budgets' reference pin, from the clk pin
  set references [lsort -unique [lmap {port budget} $port_budgets {dict get $budget reference}]]
  set reference_rows {}
  set reference_figures {}
  foreach reference $references {
    set pin [get_pins -quiet $reference]
    set late  [expr {[llength $pin] ? [figure $pin arrival_max_rise] : ""}]
    set early [expr {[llength $pin] ? [figure $pin arrival_min_rise] : ""}]
    if {$late eq "" || $early eq ""} {
      continue
    }
    dict set reference_figures $reference [list [expr {$late - $origin}] [expr {$early - $origin}]]
    lappend reference_rows [format "   %-10s %8.1f %8.1f  %s" reference [expr {$late - $origin}] \
                              [expr {$early - $origin}] $reference]
  }
  check budget_reference [expr {[llength $references] == 1 && [dict size $reference_figures] == 1}] \
    "[llength $references] reference pins, [dict size $reference_figures] clocked: $references"

  lappend lines "1. Clock latency from the lane clk pin (ps)"
  lappend lines [format "   %-10s %8s %8s %8s %8s %8s" sinks count min mean max entry]
  lappend lines [format "   %-10s %8d %8.1f %8.1f %8.1f %8.1f" all $count $minimum $mean $maximum $entry]
  lappend lines [format "   %-10s %8s %8s  %s" "" late early pin]
  lappend lines {*}$reference_rows
  lappend lines "   Latencies count from the edge as it leaves the SDC's driving cell, whose delay is the entry column."
  lappend lines ""

  lappend lines "2. Slack (ps)"
  lappend lines [format "   %-10s %10s %12s" check WNS TNS]
  lappend lines [format "   %-10s %10.1f %12.1f" setup $setup_wns $setup_tns]
  lappend lines [format "   %-10s %10.1f %12.1f" hold $hold_wns $hold_tns]
  lappend lines ""

  set scan_pins {}
  foreach port [concat [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]] {
    lappend scan_pins [sta::find_pin [get_full_name $port]]
  }
  lassign [scan_path_rows $scan_pins] rows scan_figures
  lappend lines "3. Scan port paths in $mode mode: timed endpoints and worst slack (ps)"
  lappend lines [scan_path_header]
  lappend lines {*}$rows
  if {$mode eq "func"} {
    lappend lines [scan_path_note $scan_figures]
  }
  lappend lines ""
  if {$mode eq "shift"} {
    judge_scan_paths scan_paths $scan_figures
  } else {
    check scan_ports_found [expr {[llength $scan_figures] == 8}] "[llength $scan_figures] scan ports (8 expected)"
  }

  set stream [open $flat_dir/lane_alone_$suffix.tcl w]
  puts $stream [list set lane_alone(corner)     $timing_corner]
  puts $stream [list set lane_alone(mode)       $mode]
  puts $stream [list set lane_alone(sources)    $sources]
  puts $stream [list set lane_alone(period)     $period]
  puts $stream [list set lane_alone(count)      $count]
  puts $stream [list set lane_alone(min)        $minimum]
  puts $stream [list set lane_alone(mean)       $mean]
  puts $stream [list set lane_alone(max)        $maximum]
  puts $stream [list set lane_alone(entry)      $entry]
  puts $stream [list set lane_alone(origin)     $origin]
  puts $stream [list set lane_alone(references) $reference_figures]
  puts $stream [list set lane_alone(budgets)    $port_budgets]
  puts $stream [list set lane_alone(setup_wns)  $setup_wns]
  puts $stream [list set lane_alone(hold_wns)   $hold_wns]
  puts $stream [list set lane_alone(scan_paths) $scan_figures]
  puts $stream [list set lane_alone(latency)    $lane_latency]
  close $stream

  if {$mode eq "func"} {
    set title [linsert $header 0 "Clock arrival at the sinks of pme_lane alone, $timing_corner corner, functional mode" \
                 "Rising edge from the lane clk port, latest (setup) and earliest (hold), with OCV derates"]
    arrival_report $flat_dir/lane_clock_arrival_$corner_suffix.txt $title \
      [list "lane flops" "" flop clk "lane macro clock pins" "" macro clk] $sinks
  }
  finish $report_file $lines
}

# =============================================================================
# Flat run
# =============================================================================
source $lane_figures
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lines [linsert $header 0 "Flat timing of pme_top, $timing_corner corner, $mode mode"]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
lappend lines "1. Slack (ps)"
lappend lines [format "   %-10s %10s %12s" check WNS TNS]
lappend lines [format "   %-10s %10.1f %12.1f" setup $setup_wns $setup_tns]
lappend lines [format "   %-10s %10.1f %12.1f" hold $hold_wns $hold_tns]
lappend lines ""
check setup [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
check hold  [expr {$hold_wns >= 0}]  [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# -----------------------------------------------------------------------------
# Paths across the lane edge
# -----------------------------------------------------------------------------
set edge_reports {}
if {$mode eq "func"} {
  lappend lines "2. Worst slack across the lane edge (ps)"
  lappend lines [format "   %-8s %12s %12s %12s %12s" lane "in setup" "in hold" "out setup" "out hold"]
  foreach lane $lanes {
    set lane_inputs  [get_pins -filter "direction == input" $lane/*]
    set lane_inputs  [lsearch -all -inline -not -exact $lane_inputs [get_pins $lane/clk]]
    set lane_outputs [get_pins -filter "direction == output" $lane/*]
    set row [list $lane]
    foreach {direction pins} [list into $lane_inputs "out of" $lane_outputs] {
      foreach side {max min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend row [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        sta::redirect_string_begin
        report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1
        lappend edge_reports "Worst [expr {$side eq "max" ? "setup" : "hold"}] path $direction $lane" \
          [sta::redirect_string_end]
      }
    }
    lappend lines [format "   %-8s %12s %12s %12s %12s" {*}$row]
  }
  lappend lines ""
}

# -----------------------------------------------------------------------------
# Lane clock latency in each placement
# -----------------------------------------------------------------------------
set alone_latency $lane_alone(latency)
set tolerance $::env(FLAT_LATENCY_TOLERANCE_PS)
set placement_figures {}

if {$mode eq "func"} {
  lappend lines "3. Lane clock latency from the lane clk pin (ps), lane alone and per instance"
  lappend lines [format "   %-8s %7s %8s %8s %8s %8s %8s %12s" source sinks min mean max pin entry "worst sink"]
  lappend lines [format "   %-8s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %12s" alone $lane_alone(count) $lane_alone(min) \
                   $lane_alone(mean) $lane_alone(max) $lane_alone(origin) $lane_alone(entry) -]
}

set instance_means {}
set drivers {}
foreach lane $lanes {
  lassign [clock_entry [get_pins $lane/clk] $lane/] origin driver entry
  lappend drivers [format "   %-8s %s" $lane $driver]
  if {$origin eq "" || $entry eq ""} {
    check latency_$lane 0 "no clock arrival at the driver of $lane/clk"
    continue
  }
  set latency [latencies $sinks $lane/ {flop macro} $origin]
  lassign [spread [dict values $latency]] count minimum mean maximum
  lappend instance_means $mean
  dict set placement_figures $lane latency [list $origin $count $minimum $mean $maximum \
                                         [expr {$mean - $lane_alone(mean)}]]
  if {$mode ne "func"} {
    continue
  }

  set worst 0.0
  set worst_sink ""
  dict for {name value} $latency {
    if {![dict exists $alone_latency $name]} {
      set worst_sink "$name (not in the lane alone)"
      set worst 1e9
      break
    }
    set offset [expr {$value - [dict get $alone_latency $name]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_sink $name
    }
  }
  lappend lines [format "   %-8s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %12.1f  %s" $lane $count $minimum $mean \
                   $maximum $origin $entry $worst $worst_sink]

  set offsets [list [expr {$mean - $lane_alone(mean)}] [expr {$minimum - $lane_alone(min)}] \
                 [expr {$maximum - $lane_alone(max)}]]
  set largest [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
  check latency_$lane [expr {$count == $lane_alone(count) && $largest <= $tolerance}] \
    [format "mean/min/max off the lane alone by %.1f/%.1f/%.1f ps (limit %.1f), %d of %d sinks" \
       {*}$offsets $tolerance $count $lane_alone(count)]
}
if {$mode eq "func"} {
  if {[llength $instance_means] == [llength $lanes]} {
    lassign [spread $instance_means] count lowest mean highest
    check latency_instances [expr {$highest - $lowest <= $tolerance}] \
      [format "mean latency spread over the four instances %.1f ps (limit %.1f)" [expr {$highest - $lowest}] $tolerance]
  }
  lappend lines "   The pin column is the output arrival of these drivers, the entry column the wire to the first lane clock load:"
  lappend lines {*}$drivers
  lappend lines ""
}

# -----------------------------------------------------------------------------
# Lane port budgets in each placement
# -----------------------------------------------------------------------------
# Each port is judged against its own delays in the lane SDC of this mode,
# counted from that SDC's reference pin in the instance, late for setup and
# early for hold, as OpenSTA times a -reference_pin. The pin's figures are
# bounded from the side that is worse: an input's latest arrival at its lane
# loads and earliest at its top driver, and an output's required times at
# its lane driver (setup) and top loads (hold). The uncertainties are those
# of the top SDC, since an output's external delay is read back through them.
# Shift mode judges the scan ports only, which alone carry data there.
# The ports of a class with the least margin to their limits, max and min
proc worst_port {entries} {
  set max_entry [lindex $entries 0]
  set min_entry [lindex $entries 0]
  foreach entry $entries {
    lassign $entry port delay_max limit_max delay_min limit_min
    if {$limit_max - $delay_max < [lindex $max_entry 2] - [lindex $max_entry 1]} {
      set max_entry $entry
    }
    if {$delay_min - $limit_min < [lindex $min_entry 3] - [lindex $min_entry 4]} {
      set min_entry $entry
    }
  }
  return [list [lindex $max_entry 1] [lindex $max_entry 0] [lindex $max_entry 2] \
            [lindex $min_entry 3] [lindex $min_entry 0] [lindex $min_entry 4]]
}

set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty  [dict get $uncertainty hold]
set classes [expr {$mode eq "func" ? {input output scan_in scan_out} : {scan_in scan_out}}]
set port_lines {}
set section [expr {$mode eq "func" ? 4 : 2}]
lappend lines "$section. Lane port budgets from the lane SDC's reference pin (ps), each port against its own delays"
lappend lines [format "   %-8s %-8s %5s %9s %-20s %8s %9s %-20s %8s  %s" lane ports count max "(port)" limit min "(port)" \
                 limit "untimed"]
lappend port_lines "Lane port delays seen in the flat layout at $timing_corner, $mode mode (ps):"
lappend port_lines "inputs arrival, outputs external delay, against the lane SDC's delays"
lappend port_lines [format "   %-8s %-24s %-8s %9s %9s %9s %9s" lane port class max limit min limit]

set unbudgeted {}
set idle {}
foreach lane $lanes {
  set reference_arrival {}
  dict for {reference values} $lane_alone(references) {
    set pin [get_pins -quiet $lane/$reference]
    set late  [expr {[llength $pin] ? [figure $pin arrival_max_rise] : ""}]
    set early [expr {[llength $pin] ? [figure $pin arrival_min_rise] : ""}]
    if {$late ne "" && $early ne ""} {
      dict set reference_arrival $reference [list $late $early]
    }
  }
  if {![dict size $reference_arrival] || [dict size $reference_arrival] != [dict size $lane_alone(references)]} {
    check budget_$lane 0 "no clock arrival at the lane SDC's reference pin in $lane"
    continue
  }
  dict set placement_figures $lane reference $reference_arrival

  set class_figures {}
  set untimed {}
  foreach hpin [get_pins $lane/*] {
    set port [$hpin port_name]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $hpin direction]
    set prefix    [expr {$direction eq "input" ? "in" : "out"}]
    set class     [expr {[string match scan_in* $port] ? "scan_in" : ([string match scan_out* $port] ? "scan_out" : $direction)}]
    set budget    [expr {[dict exists $lane_alone(budgets) $port] ? [dict get $lane_alone(budgets) $port] : {}}]
    if {![dict exists $budget ${prefix}_max] || ![dict exists $budget ${prefix}_min]} {
      if {$lane eq "u_lane0"} {
        lappend unbudgeted $port
      }
      continue
    }
    if {$class ni $classes} {
      continue
    }
    lassign [dict get $reference_arrival [dict get $budget reference]] reference_late reference_early
    set limit_max [dict get $budget ${prefix}_max]
    set limit_min [dict get $budget ${prefix}_min]

    set lane_side {}
    set top_side  {}
    set connected [$hpin connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] && ![$pin is_top_level_port]} {
        continue
      }
      if {[string match $lane/* [get_full_name $pin]]} {
        lappend lane_side $pin
      } else {
        lappend top_side $pin
      }
    }
    $connected finish

    # A port that is open on one side, or held constant, has nothing to time
    set driving_side [expr {$direction eq "input" ? $top_side : $lane_side}]
    set loaded_side  [expr {$direction eq "input" ? $lane_side : $top_side}]
    set drivers [lmap pin $driving_side {expr {[$pin is_driver] || [$pin is_top_level_port] ? $pin : [continue]}}]
    set loads   [lmap pin $loaded_side {expr {[$pin is_load] || [$pin is_top_level_port] ? $pin : [continue]}}]
    if {![llength $drivers] || ![llength $loads]} {
      dict lappend idle $lane "$port (open)"
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $drivers 0]] in {0 1}} {
      dict lappend idle $lane "$port (constant)"
      continue
    }

    set delay_max ""
    set delay_min ""
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach pin $lane_side {
          if {[$pin is_load] && [set arrival [figure $pin arrival_max_$edge]] ne ""} {
            set value [expr {$arrival - $reference_late}]
            if {$delay_max eq "" || $value > $delay_max} { set delay_max $value }
          }
        }
        foreach pin $top_side {
          if {[$pin is_driver] && [set arrival [figure $pin arrival_min_$edge]] ne ""} {
            set value [expr {$arrival - $reference_early}]
            if {$delay_min eq "" || $value < $delay_min} { set delay_min $value }
          }
        }
      } else {
        foreach driver $lane_side {
          if {![$driver is_driver] || [set arrival [figure $driver arrival_max_$edge]] eq ""} {
            continue
          }
          foreach pin $top_side {
            if {[$pin is_load] && [set slack [figure $pin slack_max_$edge]] ne ""} {
              set required [expr {$arrival + $slack}]
              set value [expr {$period - $setup_uncertainty - ($required - $reference_early)}]
              if {$delay_max eq "" || $value > $delay_max} { set delay_max $value }
            }
          }
        }
        foreach pin $top_side {
          if {[$pin is_load] && [set arrival [figure $pin arrival_min_$edge]] ne "" \
                && [set slack [figure $pin slack_min_$edge]] ne ""} {
            set required [expr {$arrival - $slack}]
            set value [expr {$reference_late + $hold_uncertainty - $required}]
            if {$delay_min eq "" || $value < $delay_min} { set delay_min $value }
          }
        }
      }
    }

    if {$delay_max eq "" || $delay_min eq ""} {
      dict lappend untimed $class $port
      lappend port_lines [format "   %-8s %-24s %-8s %9s %9.1f %9s %9.1f" $lane $port $class - $limit_max - $limit_min]
      continue
    }
    dict lappend class_figures $class [list $port $delay_max $limit_max $delay_min $limit_min]
    lappend port_lines [format "   %-8s %-24s %-8s %9.1f %9.1f %9.1f %9.1f" $lane $port $class $delay_max $limit_max \
                          $delay_min $limit_min]
  }

  foreach class $classes {
    set class_untimed [expr {[dict exists $untimed $class] ? [dict get $untimed $class] : {}}]
    if {![dict exists $class_figures $class]} {
      check budget_${lane}_$class 0 "no timed $class port, untimed: $class_untimed"
      continue
    }
    set entries [dict get $class_figures $class]
    lassign [worst_port $entries] worst_max max_port max_limit worst_min min_port min_limit
    dict set placement_figures $lane ports $class [list [llength $entries] $worst_max $max_port $max_limit \
                                                     $worst_min $min_port $min_limit $class_untimed]
    lappend lines [format "   %-8s %-8s %5d %9.1f %-20s %8.1f %9.1f %-20s %8.1f  %s" $lane $class [llength $entries] \
                     $worst_max "($max_port)" $max_limit $worst_min "($min_port)" $min_limit \
                     [expr {[llength $class_untimed] ? $class_untimed : "-"}]]
    check budget_${lane}_$class \
      [expr {$worst_max <= $max_limit && $worst_min >= $min_limit && ![llength $class_untimed]}] \
      [format "max %.1f ps (limit %.1f), min %.1f ps (limit %.1f), %d untimed" \
         $worst_max $max_limit $worst_min $min_limit [llength $class_untimed]]
  }
}
lappend lines "   Ports without delays in the lane SDC of this mode: [expr {[llength $unbudgeted] ? $unbudgeted : {none}}]"
dict for {lane ports} $idle {
  lappend lines "   Ports of $lane open on one side or held constant, so not timed: [join $ports {, }]"
}
if {$mode eq "shift"} {
  lappend lines "   The other ports carry no data in shift mode and are judged in func mode."
}
lappend lines ""

# -----------------------------------------------------------------------------
# Paths through the lane scan pins
# -----------------------------------------------------------------------------
# In func mode the table shows whether the scan enable's case analysis
# removes the scan input checks. It is printed, not judged, since the scan
# ports are judged by their budgets above in either case.
set section [expr {$mode eq "func" ? 5 : 3}]
lappend lines "$section. Scan port paths through the lane pins in $mode mode: timed endpoints and worst slack (ps)"
lappend lines [scan_path_header]
set all_scan_figures {}
foreach lane $lanes {
  set pins [concat [get_pins -quiet "$lane/scan_in*"] [get_pins -quiet "$lane/scan_out*"]]
  lassign [scan_path_rows $pins] rows scan_figures
  lappend lines {*}$rows
  lappend all_scan_figures {*}$scan_figures
  dict set placement_figures $lane scan_paths $scan_figures
  if {$mode eq "shift"} {
    judge_scan_paths scan_paths_$lane $scan_figures
  } else {
    check scan_pins_$lane [expr {[llength $scan_figures] == 8}] "[llength $scan_figures] scan pins (8 expected)"
  }
}
if {$mode eq "func"} {
  lappend lines [scan_path_note $all_scan_figures]
}
lappend lines ""

# -----------------------------------------------------------------------------
# Top budgets and clock reference
# -----------------------------------------------------------------------------
# The top's sign-off reads the lanes as macros, so its SDC's mean arrival
# counts the top's own registers only. Here the SDC also sees the lanes'
# flops, and its reference pins are reported beside that mean.
set top_references {}
foreach port [dict keys $port_budgets] {
  set reference [dict get $port_budgets $port reference]
  if {$reference eq "-" || [dict exists $top_references $reference]} {
    continue
  }
  set pin [get_pins -quiet $reference]
  dict set top_references $reference [list [dict get $port_budgets $port clock] \
                                         [expr {[llength $pin] ? [figure $pin arrival_max_rise] : ""}] \
                                         [expr {[llength $pin] ? [figure $pin arrival_min_rise] : ""}]]
}
set top_means {}
foreach clock {clk reg_clk} {
  set values [lmap entry [group_sinks $sinks "" flop $clock] {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  dict set top_means $clock [spread $values]
}

# -----------------------------------------------------------------------------
# Skew and insertion over every core sink
# -----------------------------------------------------------------------------
set groups [list "spine flops" "" flop clk "spine macro clock pins" "" macro clk]
foreach lane $lanes {
  lappend groups "$lane flops" $lane/ flop clk "$lane macro clock pins" $lane/ macro clk
}
set core_late  {}
set core_early {}
foreach {label prefix kinds clock} $groups {
  lappend core_late  {*}[lmap entry [group_sinks $sinks $prefix $kinds $clock] {lindex $entry 1}]
  lappend core_early {*}[lmap entry [group_sinks $sinks $prefix $kinds $clock] {lindex $entry 2}]
}
lassign [spread $core_late] count earliest mean latest
lassign [spread $core_early] early_count early_min early_mean early_max
set skew [expr {$latest - $earliest}]

if {$mode eq "func"} {
  set skew_limit      $::env(FLAT_SKEW_LIMIT_PS)
  set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
  lappend lines "6. Latest rising clock arrival at the core sinks (ps)"
  lappend lines [format "   %-24s %7s %8s %8s %8s" group sinks min mean max]
  foreach {label prefix kinds clock} $groups {
    set values [lmap entry [group_sinks $sinks $prefix $kinds $clock] {lindex $entry 1}]
    lappend lines [format "   %-24s %7d %8.1f %8.1f %8.1f" $label {*}[spread $values]]
  }
  lappend lines [format "   %-24s %7d %8.1f %8.1f %8.1f" "all core sinks" $count $earliest $mean $latest]
  set register_port [lmap entry [group_sinks $sinks "" {flop macro} reg_clk] {lindex $entry 1}]
  lappend lines [format "   %-24s %7d %8.1f %8.1f %8.1f" "reg_clk flops" {*}[spread $register_port]]
  lappend lines "   Every sink's arrival is listed in clock_arrival_$corner_suffix.txt."
  lappend lines ""
  check core_skew [expr {$skew <= $skew_limit}] [format "%.1f ps over %d sinks (limit %.1f)" $skew $count $skew_limit]
  check core_insertion [expr {$latest <= $insertion_limit}] [format "%.1f ps (limit %.1f)" $latest $insertion_limit]

  set title [list "Clock arrival at the core sinks of pme_top, $timing_corner corner, functional mode" \
               "Rising edge from the clk pin, latest (setup) and earliest (hold), with OCV derates" {*}$header]
  set report_groups $groups
  lappend report_groups "reg_clk flops" "" {flop macro} reg_clk
  arrival_report $flat_dir/clock_arrival_$corner_suffix.txt $title $report_groups $sinks
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
set section [expr {$mode eq "func" ? 7 : 4}]
lappend lines "$section. Figures"
lappend lines [format "   setup_wns_ps        %9.1f" $setup_wns]
lappend lines [format "   setup_tns_ps        %9.1f" $setup_tns]
lappend lines [format "   hold_wns_ps         %9.1f" $hold_wns]
lappend lines [format "   hold_tns_ps         %9.1f" $hold_tns]
if {$mode eq "func"} {
  lappend lines [format "   core_skew_ps        %9.1f" $skew]
  lappend lines [format "   core_insertion_ps   %9.1f" $latest]
}
lappend lines ""

set stream [open $flat_dir/flat_figures_$suffix.tcl w]
puts $stream [list set flat(corner)         $timing_corner]
puts $stream [list set flat(mode)           $mode]
puts $stream [list set flat(sources)        $sources]
puts $stream [list set flat(period)         $period]
puts $stream [list set flat(budgets)        $port_budgets]
puts $stream [list set flat(references)     $top_references]
puts $stream [list set flat(means)          $top_means]
puts $stream [list set flat(insertion_late)  [list $count $earliest $mean $latest]]
puts $stream [list set flat(insertion_early) [list $early_count $early_min $early_mean $early_max]]
puts $stream [list set flat(lanes)          $placement_figures]
puts $stream [list set flat(setup_wns)      $setup_wns]
puts $stream [list set flat(hold_wns)       $hold_wns]
close $stream

# -----------------------------------------------------------------------------
# Path details
# -----------------------------------------------------------------------------
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1
set setup_paths [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1
set hold_paths [sta::redirect_string_end]

set details [open $flat_dir/flat_paths_$suffix.txt w]
puts $details "Worst setup paths of each group at $timing_corner, $mode mode\n$setup_paths"
puts $details "Worst hold paths of each group at $timing_corner, $mode mode\n$hold_paths"
foreach {title text} $edge_reports {
  puts $details "$title at $timing_corner\n$text"
}
puts $details [join $port_lines \n]
puts $details "\nParasitics\n$spef_messages[join [regexp -all -inline -line {^Found.*$} $annotation] \n]"
puts $details "\nConstraints\n$sdc_messages"
close $details

finish $report_file $lines
