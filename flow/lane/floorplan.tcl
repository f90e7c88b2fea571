# =============================================================================
# floorplan.tcl
# Lane outline, macro rows and spine-facing pins
# =============================================================================

# Drawn in the base orientation of u_lane1, with the spine to the west. The
# other lanes are mirrored copies placed by the top level.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site != "NULL" } {
    break
  }
}
set site_w   [expr {[$site getWidth] / double($dbu)}]
set row_h    [expr {[$site getHeight] / double($dbu)}]

# Everything in microns, snapped to sites and rows
proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------
set tables {}
set ways   {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { lappend tables [$inst getName] }
    fakeregfile_128x64 { lappend ways   [$inst getName] }
  }
}
set tables [lsort -dictionary $tables]
set ways   [lsort -dictionary $ways]
if { [llength $tables] < 3 || [llength $ways] != 2 } {
  utl::error FLW 20 "expected 3 to 5 tables and 2 join ways, found [llength $tables] and [llength $ways]"
}

set table_master [[ord::get_db] findMaster fakeram_256x128]
set way_master   [[ord::get_db] findMaster fakeregfile_128x64]
set table_w      [expr {[$table_master getWidth]  / double($dbu)}]
set table_h      [expr {[$table_master getHeight] / double($dbu)}]
set way_w        [expr {[$way_master getWidth]    / double($dbu)}]

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
set table_channel   18.0
set join_west_gap   12.0
set join_channel    14.0
set macro_halo      1.08
set core_margin_x   [expr {10 * $site_w}]

# Table row across the north edge, in facing pairs: MY with pins east, the
# logic channel, then R0 with pins west. Pairs stand back to back, and an odd
# last table keeps its channel on the east edge.
set table_x {}
set table_orient {}
set x 0.0
foreach table $tables {
  if { [llength $table_x] % 2 == 0 } {
    lappend table_x      $x
    lappend table_orient MY
    set x [snap_up [expr {$x + $table_w + $table_channel}] $site_w]
  } else {
    lappend table_x      $x
    lappend table_orient R0
    set x [snap_up [expr {$x + $table_w}] $site_w]
  }
}
set core_w $x

# The outline is frozen, so an RTL change cannot move it. Its width must
# still hold the table row, and its height a whole number of macro steps.
set die_w       $::env(DIE_WIDTH_UM)
set die_h       $::env(DIE_HEIGHT_UM)
if { abs($die_w - ($core_w + 2 * $core_margin_x)) > 1e-3 } {
  utl::error FLW 26 [format "outline width %.3f um, table row needs %.3f um" \
    $die_w [expr {$core_w + 2 * $core_margin_x}]]
}

# A macro origin must lie on the row grid and on the M4 track grid (0.048
# um), so that the macro pins land on tracks: every eighth row (2.16 um). The
# core keeps one row of margin at the north and south edges, where the rails'
# vias to M5 would otherwise leave the die. The tables end within one row of
# the north edge.
set macro_step  [expr {8 * $row_h}]
set table_rows  [expr {int(ceil($table_h / $row_h - 1e-6))}]
set rows        [expr {int(round($die_h / $row_h)) - 2}]
if { abs(($rows + 2) * $row_h - $die_h) > 1e-3 || ($rows + 1) % 8 != 0 } {
  utl::error FLW 27 [format "outline height %.3f um is not 8k - 1 rows plus two" $die_h]
}
set core_bottom $row_h
set core_h      [expr {$rows * $row_h}]
set core_top    [expr {$core_bottom + $core_h}]
set table_y     [expr {$core_top - $table_rows * $row_h}]
set way_y       $macro_step

# Cell area for the record, with the scan flops already in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

utl::info FLW 21 [format "cell area %.0f um2, macro area %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_w $core_h]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_w + 2 * $core_margin_x}] [expr {$core_top + $row_h}]] \
  -core_area [list $core_margin_x $core_bottom [expr {$core_w + $core_margin_x}] $core_top]

source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
proc place_fixed { name x y orient } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

foreach table $tables x $table_x orient $table_orient {
  place_fixed $table [expr {$core_margin_x + $x}] $table_y $orient
}

# Join ways at the south edge beside the candidate pins, facing each other
# across the join channel
set way0_x [snap_up $join_west_gap $site_w]
set way1_x [snap_up [expr {$way0_x + $way_w + $join_channel}] $site_w]
place_fixed [lindex $ways 0] [expr {$core_margin_x + $way0_x}] $way_y MY
place_fixed [lindex $ways 1] [expr {$core_margin_x + $way1_x}] $way_y R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# All ports sit on the west edge below the table row, on M4 tracks, grouped
# from north to south: beats, clock, reset and test, status, candidates.
set pin_groups {
  {beat_valid beat_kind beat_data beat_bytes beat_offset beat_flow beat_first beat_last beat_credit}
  {clk rst_n scan_en test_mode scan_in scan_out}
  {stat_addr stat_data}
  {cand_credit cand_valid cand_data}
}

set ordered_pins {}
set placed_names {}
foreach group $pin_groups {
  set names {}
  foreach port $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { $name == $port || [string first "$port\[" $name] == 0 } {
        lappend matched $name
      }
    }
    if { $matched == {} } {
      utl::error FLW 22 "no port matches $port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lappend ordered_pins $names
  lappend placed_names {*}$names
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed_names [$bterm getName]] < 0 } {
    utl::error FLW 23 "port [$bterm getName] belongs to no pin group"
  }
}

# Pins on M4 tracks (0.012 + 0.048 k), four empty tracks between groups
set track_pitch  0.048
set track_offset 0.012
set group_gap    4
set pin_top      [expr {$table_y - $macro_halo - 1.0}]
set pin_bottom   [expr {$core_bottom + 1.0}]
set first_track  [expr {int(ceil(($pin_top - $track_offset) / $track_pitch)) - 1}]
set last_track   [expr {int(ceil(($pin_bottom - $track_offset) / $track_pitch))}]
set pin_count    [llength $placed_names]
set free_tracks  [expr {$first_track - $last_track - $group_gap * ([llength $pin_groups] - 1)}]
set pin_step     [expr {$free_tracks / ($pin_count - 1)}]
if { $pin_step < 2 } {
  utl::error FLW 24 "$pin_count pins do not fit on the west edge"
}

set track $first_track
foreach names $ordered_pins {
  foreach name $names {
    place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} \
      -location [list 0.096 [expr {$track_offset + $track * $track_pitch}]]
    set track [expr {$track - $pin_step}]
  }
  set track [expr {$track - $group_gap}]
}
utl::info FLW 25 "$pin_count pins on the west edge, every $pin_step M4 tracks"
