# =============================================================================
# hold.tcl
# Hold repair with the kit's delay cells
# =============================================================================

# The platform's *xp* pattern bars the HB delay cells, which give more delay
# for their area than the smallest buffer. They are allowed for hold repair
# alone, and a level can name fewer of them in HOLD_CELLS.
proc repair_hold { margin } {
  set pattern {HB*xp67_ASAP7_75t_*}
  if { [info exists ::env(HOLD_CELLS)] } {
    set pattern $::env(HOLD_CELLS)
  }
  set delay_cells [get_lib_cells $pattern]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells

  # The repair takes the one cell with the most delay for its area, and
  # leaves alone an endpoint whose setup slack is below that cell's delay,
  # such as a lane's chain head (run L10). The smallest delay cell then
  # takes what is left.
  if { [sta::worst_slack -min] < $margin } {
    set smallest [get_lib_cells HB1xp67_ASAP7_75t_*]
    unset_dont_use $smallest
    repair_timing -hold -hold_margin $margin
    set_dont_use $smallest
  }
}
