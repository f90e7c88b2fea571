# =============================================================================
# finish.tcl
# Fill, final database, netlist, DEF and parasitics
# =============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set finish_source [expr { [info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "5_3_eco" }]
read_db $build/$finish_source.odb
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Rows hold cells of every flavour, and each flavour has its own well
# implant, so fill comes in every flavour too
set fill_cells {}
foreach tag $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $build/6_final.odb

# -----------------------------------------------------------------------------
# DEF and netlist
# -----------------------------------------------------------------------------
write_def $build/6_final.def
# Tap, fill and decap cells have no logic, so the netlist leaves them out
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
file delete $design.totCap
