# =============================================================================
# budget_report.tcl
# Port budgets and clock latency for chip integration
# =============================================================================

set flat_dir    $::env(FLAT_DIR)
set report_file $flat_dir/budget_report.txt
set corners     {SS FF}
set modes       {func shift}
set lanes       {u_lane0 u_lane1 u_lane2 u_lane3}
file delete -force $report_file

proc fail {message} {
  puts stderr "BUDGET REPORT FAIL: $message"
  exit 1
}

# Path, size and time of a file, as the flat runs record them
proc identity {path} {
  return [list [file normalize $path] [file size $path] \
            [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
}

# -----------------------------------------------------------------------------
# Figures of the flat runs
# -----------------------------------------------------------------------------
# Each file is read in an interpreter of its own, so that it sets nothing here
array set lane_runs {}
array set flat_runs {}
foreach mode $modes {
  foreach corner $corners {
    set suffix ${mode}_[string tolower $corner]
    foreach {runs file array} [list lane_runs $flat_dir/lane_alone_$suffix.tcl lane_alone \
                                 flat_runs $flat_dir/flat_figures_$suffix.tcl flat] {
      if {![file readable $file]} {
        fail "$file missing, run make flat-timing first"
      }
      set reader [interp create]
      if {[catch {$reader eval [list source $file]} message]} {
        fail "$file unreadable: $message"
      }
      set ${runs}($mode,$corner) [$reader eval [list array get $array]]
      interp delete $reader
    }
  }
}

proc lane_figure {mode corner key} {
  return [dict get $::lane_runs($mode,$corner) $key]
}

proc flat_figure {mode corner key} {
  return [dict get $::flat_runs($mode,$corner) $key]
}

# Every run must have read the inputs that stand now
set current [dict create lane_netlist $::env(LANE_NETLIST) lane_spef $::env(LANE_SPEF) \
               top_netlist $::env(TOP_NETLIST) top_spef $::env(TOP_SPEF)]
dict for {name path} $current {
  if {![file readable $path]} {
    fail "$path missing"
  }
  dict set current $name [identity $path]
}
foreach mode $modes {
  foreach corner $corners {
    foreach {kind sources} [list "lane alone" [lane_figure $mode $corner sources] \
                              flat [flat_figure $mode $corner sources]] {
      dict for {name value} $sources {
        if {[dict exists $current $name] && $value ne [dict get $current $name]} {
          fail "the $kind run ($mode, $corner) read [join $value {, }], not [join [dict get $current $name] {, }];\
                run make flat-timing again"
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Port lists as bus ranges
# -----------------------------------------------------------------------------
proc port_ranges {ports} {
  set buses {}
  set names {}
  foreach port [lsort -dictionary $ports] {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index]} {
      dict lappend buses $base $index
    } else {
      lappend names $port
    }
  }
  dict for {base indices} $buses {
    set indices [lsort -integer -decreasing $indices]
    set high [lindex $indices 0]
    set low  $high
    foreach index [lrange $indices 1 end] {
      if {$index == $low - 1} {
        set low $index
        continue
      }
      lappend names [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
      set high $index
      set low  $index
    }
    lappend names [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
  }
  return [lsort -dictionary $names]
}

# Rows of ports with equal delays: {direction clock max min} and the ports
proc budget_rows {budgets} {
  set rows {}
  dict for {port budget} $budgets {
    foreach direction {input output} prefix {in out} {
      if {![dict exists $budget ${prefix}_max] && ![dict exists $budget ${prefix}_min]} {
        continue
      }
      set key [list $direction [dict get $budget clock] \
                 [expr {[dict exists $budget ${prefix}_max] ? [dict get $budget ${prefix}_max] : "-"}] \
                 [expr {[dict exists $budget ${prefix}_min] ? [dict get $budget ${prefix}_min] : "-"}]]
      dict lappend rows $key $port
    }
  }
  return $rows
}

proc value {number} {
  return [expr {[string is double -strict $number] ? [format %.1f $number] : $number}]
}

# Budget tables of one level, one per mode, with the corners that agree
proc budget_table {kind} {
  global modes corners
  set lines {}
  lappend lines [format "   %-6s %-7s %-7s %-7s %9s %9s  %s" mode corners dir clock max min ports]
  foreach mode $modes {
    set by_corner {}
    foreach corner $corners {
      set budgets [expr {$kind eq "lane" ? [lane_figure $mode $corner budgets] : [flat_figure $mode $corner budgets]}]
      dict set by_corner $corner [budget_rows $budgets]
    }
    set agree [expr {[dict get $by_corner SS] eq [dict get $by_corner FF]}]
    foreach corner [expr {$agree ? {SS} : $corners}] {
      set label [expr {$agree ? "SS FF" : $corner}]
      foreach key [lsort -index 0 [dict keys [dict get $by_corner $corner]]] {
        lassign $key direction clock maximum minimum
        set ports [port_ranges [dict get $by_corner $corner $key]]
        set first 1
        while {[llength $ports]} {
          set line ""
          while {[llength $ports] && [string length "$line [lindex $ports 0]"] < 60} {
            set ports [lassign $ports port]
            append line " $port"
          }
          if {$line eq ""} {
            set ports [lassign $ports line]
          }
          if {$first} {
            lappend lines [format "   %-6s %-7s %-7s %-7s %9s %9s  %s" $mode $label [dict get {input in output out} $direction] \
                             $clock [value $maximum] [value $minimum] [string trim $line]]
          } else {
            lappend lines [format "   %-6s %-7s %-7s %-7s %9s %9s  %s" "" "" "" "" "" "" [string trim $line]]
          }
          set first 0
        }
      }
    }
  }
  return $lines
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set lines {}
lappend lines "Pachanga-PME port budgets and clock latency for chip integration"
lappend lines ""
lappend lines "Figures come from make flat-timing, which times both levels flat in OpenSTA with extracted"
lappend lines "parasitics and 5% OCV, one session for each corner and mode. Times are in ps, and every"
lappend lines "figure names its corner."
lappend lines ""
lappend lines "Netlists and parasitics read by every run:"
dict for {name value} $current {
  lappend lines [format "   %-13s %s" $name [join $value "  "]]
}
lappend lines ""
lappend lines "Constraints read:"
foreach mode $modes {
  lappend lines [format "   %-6s %s, %s" $mode [lindex [dict get [flat_figure $mode SS sources] top_sdc] 0] \
                   [lindex [dict get [lane_figure $mode SS sources] lane_sdc] 0]]
}
lappend lines ""

# -----------------------------------------------------------------------------
# Engine clock
# -----------------------------------------------------------------------------
lappend lines "1. Engine clock insertion from the clk pin"
lappend lines ""
lappend lines "The table summarizes the rising clock's arrival at the core sinks, the flip-flops of both levels"
lappend lines "and the macro clock pins, counted from the engine's clk pin in functional mode. The chip's tree"
lappend lines "drives the clk pin like one sink with this insertion delay."
lappend lines ""
lappend lines [format "   %-6s %6s %9s %9s %9s %7s %9s %9s %9s" corner sinks "late min" mean max skew "early min" mean max]
foreach corner $corners {
  lassign [flat_figure func $corner insertion_late] count late_min late_mean late_max
  lassign [flat_figure func $corner insertion_early] early_count early_min early_mean early_max
  lappend lines [format "   %-6s %6d %9.1f %9.1f %9.1f %7.1f %9.1f %9.1f %9.1f" $corner $count $late_min $late_mean \
                   $late_max [expr {$late_max - $late_min}] $early_min $early_mean $early_max]
}
lappend lines ""
lappend lines "The engine's port budgets count from the mean clock arrival at its own registers, the top"
lappend lines "level's flip-flops without the lanes and macros, each taken midway between its early and late"
lappend lines "arrival. The mean of each clock is given below."
lappend lines ""
lappend lines [format "   %-6s %-8s %9s %9s %9s %9s" corner clock registers min mean max]
foreach corner $corners {
  foreach clock {clk reg_clk} {
    lassign [dict get [flat_figure func $corner means] $clock] count minimum mean maximum
    lappend lines [format "   %-6s %-8s %9d %9.1f %9.1f %9.1f" $corner $clock $count $minimum $mean $maximum]
  }
}
lappend lines ""

# -----------------------------------------------------------------------------
# Engine port budgets
# -----------------------------------------------------------------------------
lappend lines "2. Engine port budgets"
lappend lines ""
lappend lines "The engine's SDC of each mode sets the external delays below at its pins. Each counts from the"
lappend lines "clock arrival at the SDC's reference pin, the register nearest the mean arrival."
lappend lines ""
lappend lines {*}[budget_table flat]
lappend lines ""
lappend lines "The reference pins that the flat sessions chose, and their arrival, follow. The flat session"
lappend lines "also counts the lanes' registers in the mean, so its pin can differ from the top level's own."
lappend lines ""
lappend lines [format "   %-6s %-6s %-8s %9s %9s  %s" mode corner clock late early pin]
foreach mode $modes {
  foreach corner $corners {
    dict for {pin values} [flat_figure $mode $corner references] {
      lassign $values clock late early
      lappend lines [format "   %-6s %-6s %-8s %9s %9s  %s" $mode $corner $clock [value $late] [value $early] $pin]
    }
  }
}
lappend lines ""

# -----------------------------------------------------------------------------
# Lane clock latency
# -----------------------------------------------------------------------------
lappend lines "3. Lane clock latency"
lappend lines ""
lappend lines "Each lane's latency is budgeted once and holds in all four placements. The table gives the"
lappend lines "rising clock's late arrival at the lane's sinks from the edge at its clk pin, as it leaves the"
lappend lines "driving cell of the lane's SDC alone, and the output of the top cell driving the pin in the flat layout."
lappend lines ""
lappend lines [format "   %-6s %-8s %6s %9s %9s %9s %9s %9s" corner source sinks min mean max "clk pin" "mean off"]
foreach corner $corners {
  lappend lines [format "   %-6s %-8s %6d %9.1f %9.1f %9.1f %9s %9s" $corner alone [lane_figure func $corner count] \
                   [lane_figure func $corner min] [lane_figure func $corner mean] [lane_figure func $corner max] - -]
  set placements [flat_figure func $corner lanes]
  foreach instance $lanes {
    if {![dict exists $placements $instance latency]} {
      lappend lines [format "   %-6s %-8s %s" $corner $instance "no figures"]
      continue
    }
    lassign [dict get $placements $instance latency] origin count minimum mean maximum offset
    lappend lines [format "   %-6s %-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $instance $count $minimum $mean \
                     $maximum $origin $offset]
  }
}
lappend lines ""
lappend lines "The lane's budgets count from its own reference pin, whose arrival from the lane clk pin is:"
lappend lines ""
lappend lines [format "   %-6s %-6s %9s %9s  %s" mode corner late early pin]
foreach mode $modes {
  foreach corner $corners {
    dict for {pin values} [lane_figure $mode $corner references] {
      lassign $values late early
      lappend lines [format "   %-6s %-6s %9.1f %9.1f  %s" $mode $corner $late $early $pin]
    }
  }
}
lappend lines ""

# -----------------------------------------------------------------------------
# Lane port budgets
# -----------------------------------------------------------------------------
lappend lines "4. Lane port budgets"
lappend lines ""
lappend lines "The lane's SDC of each mode sets the external delays below at its pins, the same for every"
lappend lines "instance."
lappend lines ""
lappend lines {*}[budget_table lane]
lappend lines ""

lappend lines "5. Lane port figures in each placement"
lappend lines ""
lappend lines "The flat layout confirms the lane budgets as follows. Each row gives the port of a class with"
lappend lines "the least margin to its budget, as the external delay that the top level presents at the lane"
lappend lines "pin. Shift mode judges the scan ports only, which alone carry data there."
lappend lines ""
lappend lines [format "   %-6s %-6s %-8s %-8s %5s %9s %8s %-18s %9s %8s %-18s %s" mode corner lane class ports \
                 max budget (port) min budget (port) result]
set misses 0
foreach mode $modes {
  foreach corner $corners {
    set placements [flat_figure $mode $corner lanes]
    foreach instance $lanes {
      set classes [expr {$mode eq "func" ? {input output scan_in scan_out} : {scan_in scan_out}}]
      foreach class $classes {
        if {![dict exists $placements $instance ports $class]} {
          lappend lines [format "   %-6s %-6s %-8s %-8s %s" $mode $corner $instance $class "no figures"]
          incr misses
          continue
        }
        lassign [dict get $placements $instance ports $class] count worst_max max_port max_limit \
          worst_min min_port min_limit untimed
        set met [expr {$worst_max <= $max_limit && $worst_min >= $min_limit && ![llength $untimed]}]
        if {!$met} {
          incr misses
        }
        lappend lines [format "   %-6s %-6s %-8s %-8s %5d %9.1f %8.1f %-18s %9.1f %8.1f %-18s %s" $mode $corner \
                         $instance $class $count $worst_max $max_limit $max_port $worst_min $min_limit $min_port \
                         [expr {$met ? "met" : "missed"}]]
      }
    }
  }
}
lappend lines ""
lappend lines [expr {$misses ? "$misses rows miss their lane budget." : "Every row meets its lane budget."}]

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "BUDGET REPORT written to $report_file, $misses rows outside their lane budget"
