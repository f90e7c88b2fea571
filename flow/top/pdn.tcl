# =============================================================================
# pdn.tcl
# Top grid from spine rails to the bump mesh
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails and M5 straps stay inside the spine rows. M6 and M7 cross the whole
# core and reach the lanes' M5 supply pins. M8 and M9 carry power alone and
# are the supply pins that face the bumps.
set core      [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set row_west  1e9
set row_east  0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_west [expr { min($row_west, [$box xMin] / double($dbu)) }]
  set row_east [expr { max($row_east, [$box xMax] / double($dbu)) }]
}
# The last strap pair must also stand inside the rows' east edge. Counting
# whole pitches over the row width left the spine's east 6.3 um without a
# strap, and a row of clock leaf buffers there dropped 15.3 mV on the rails
# (2.2%, run T18).
set spine_pitch  5.4
set spine_straps [expr { int(($row_east - $row_west - 1.312) / $spine_pitch) + 1 }]
set spine_offset [expr { $row_west - $core_west + 1.0 }]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $spine_pitch -offset $spine_offset -number_of_straps $spine_straps
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.224 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0

# Each 16 um bump pad covers two straps of its own net on M8 and on M9.
set mesh_pitch 8.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $mesh_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so the cut pitch is
# set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lane grids
# -----------------------------------------------------------------------------
# The lanes bring their supply up to M5 straps, which the M6 straps pick up.
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pme_lane" } {
    lappend lanes [$inst getName]
  }
}
define_pdn_grid -name lane -macro -instances $lanes -voltage_domains CORE
add_pdn_connect -grid lane -layers {M5 M6}

# -----------------------------------------------------------------------------
# Queue grid
# -----------------------------------------------------------------------------
# The queue carries its supplies as M4 bars across the body, so M5 straps
# cross them at a fine pitch.
define_pdn_grid -name queue -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# A checkerboard of 16 um pads at a 25 um pitch puts each rail's bumps 50 um
# apart along rows and columns. The drop analysis and sign-off take their
# source points from these files.
set bump_pitch 25.0
set bump_size  16.0
set die        [$block getDieArea]
set die_width  [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set columns    [expr { int(($die_width - $bump_size) / $bump_pitch) + 1 }]
set rows       [expr { int(($die_height - $bump_size) / $bump_pitch) + 1 }]
set x0 [expr { ($die_width - ($columns - 1) * $bump_pitch) / 2.0 }]
set y0 [expr { ($die_height - ($rows - 1) * $bump_pitch) / 2.0 }]

set files(VDD) [open $build/bumps_VDD.csv w]
set files(VSS) [open $build/bumps_VSS.csv w]
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set net [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
    set voltage [expr { $net eq "VDD" ? 0.63 : 0.0 }]
    puts $files($net) [format "%.3f,%.3f,%.1f,%.2f" \
      [expr { $x0 + $column * $bump_pitch }] [expr { $y0 + $row * $bump_pitch }] $bump_size $voltage]
  }
}
close $files(VDD)
close $files(VSS)
