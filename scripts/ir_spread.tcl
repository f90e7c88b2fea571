# =============================================================================
# ir_spread.tcl
# Top supply network and currents for the spread-load drop check
# =============================================================================

# Writes, for one supply net of the final top database, the resistor network
# that OpenROAD's drop solver builds, the solver's own node for each instance,
# and the lanes' outlines. scripts/ir_spread.py adds the currents and solves.

set database $::env(IR_DB)
set net_name $::env(IR_NET)
set power    $::env(IR_POWER)
set sources  $::env(IR_SOURCES)
set work     $::env(IR_WORK)
set volts    0.7
file mkdir $work

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Kit resistances
# -----------------------------------------------------------------------------
# The kit gives ohms per um of a minimum-width wire (setRC.tcl, in kohm). A
# square is that times the minimum width. M8 and M9 have no figure in the
# kit, so they take M7's.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set kit [read $stream]
close $stream
set sheets [dict create]
foreach {match layer kohms} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $kit] {
  set width [expr { [[$tech findLayer $layer] getWidth] / double($dbu) }]
  dict set sheets $layer [expr { $kohms * 1000.0 * $width }]
}
foreach {match via kohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $kit] {
  dict set sheets $via [expr { $kohms * 1000.0 }]
}
foreach layer {M8 M9 Pad} {
  dict set sheets $layer [dict get $sheets M7]
}
dict set sheets V9 [dict get $sheets V8]
if { [dict size $sheets] < 16 } {
  utl::error FLW 110 "kit resistances incomplete: [dict keys $sheets]"
}
dict for {layer ohms} $sheets {
  set object [$tech findLayer $layer]
  if { $object != "NULL" } {
    $object setResistance $ohms
  }
}

# -----------------------------------------------------------------------------
# Supplies and instance power
# -----------------------------------------------------------------------------
foreach other [$block getNets] {
  if { [$other getSigType] eq "POWER" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif { [$other getSigType] eq "GROUND" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# The database escapes brackets in instance names, the power list does not
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $power]
gets $stream header
set powered 0
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] name cell internal switching leakage total
  if { ![dict exists $instances $name] } {
    utl::error FLW 111 "instance $name of the power list is not in the database"
  }
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $total
  incr powered
}
close $stream

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# The bumps' points stand in for the net's pins, which become plain wires.
set stream [open $sources]
set text [read $stream]
close $stream
if { ![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> body] } {
  utl::error FLW 112 "no feed points for $net_name in $sources"
}
set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body]
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set half [expr { round(0.8 * $dbu) }]
set feeds [open $work/$net_name.feeds.txt w]
foreach {match layer x y} $points {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr { $x - $half }] [expr { $y - $half }] \
    [expr { $x + $half }] [expr { $y + $half }]
  puts $feeds "$layer $x $y $half"
}
close $feeds
$pin setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Lane outlines
# -----------------------------------------------------------------------------
set lanes [open $work/lanes.txt w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pme_lane" } {
    set box [$inst getBBox]
    puts $lanes "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $lanes

# -----------------------------------------------------------------------------
# Network
# -----------------------------------------------------------------------------
# The solver's own figure, with each lane's current at one node, is written
# for comparison. Writing the deck stops after the resistors, which is all
# that the check reads, so its error is caught and the deck is checked.
analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv
catch { write_pg_spice -net $net_name $work/$net_name.sp } message
utl::info FLW 113 "$net_name: [expr { [llength $points] / 4 }] feed points, $powered instance powers, deck: $message"
