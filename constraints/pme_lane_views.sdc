# =============================================================================
# pme_lane_views.sdc
# Lane partition, for writing its timing views
# =============================================================================

# The views are written with no driver on any pin and no uncertainty,
# because write_timing_model folds a pin's driver into every arc and the
# top level adds its own drivers and uncertainty.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 888 [get_ports clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The table and join macros have a typical view only, so they take twice the
# derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The views describe functional mode, with the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# The views describe functional mode, with the macros enabled.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set data_inputs [get_ports {beat_valid beat_kind[*] beat_data[*] beat_bytes[*] beat_offset[*] beat_flow[*] beat_first beat_last
                             cand_credit stat_addr[*] rst_n scan_en test_mode scan_in[*]}]

# A driving cell on the data inputs would be folded into every setup and
# hold arc as well, and the top adds its own driver, which made the lane's
# hold arcs up to 9.8 ps optimistic at FF (run T22). The pins get the edges
# that the top gives them instead, in the corner of the session. In flat
# timing of run T29 the clock pin saw 22, 15 and 11 ps at SS, TT and FF, and
# the scan inputs 14 to 20, 10 to 15 and 8 to 12 ps. The setup and hold arcs
# are scalars, so a view written with an ideal clock edge and 20 ps at every
# corner was up to 9 ps off at the scan inputs, whose first cells are delay
# cells.
set clock_edge [dict get {SS 22 TT 15 FF 11} $::env(CORNER)]
set data_edge  [dict get {SS 20 TT 13 FF 10} $::env(CORNER)]

set_input_transition $clock_edge [get_ports clk]
set_input_transition $data_edge  $data_inputs
set_load             4           [all_outputs]
