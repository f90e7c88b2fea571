# =============================================================================
# pme_lane_common.sdc
# Lane partition environment, every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock uncertainty
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# Drivers and loads
# -----------------------------------------------------------------------------
# Data inputs come from spine port registers beside the lane edge, and are
# modelled by the weakest scan flop, which also stands for the top level's
# buffers on the test inputs. The clock pin is driven by a leaf buffer of the
# top tree. Outputs drive a spine register over about 15 um of wire, and at
# the least a spine cell at the halo's edge (0.5 fF of pin and 1 um of wire),
# which gives the earliest arrival for hold.
set data_inputs [get_ports {beat_valid beat_kind[*] beat_data[*] beat_bytes[*] beat_offset[*] beat_flow[*] beat_first beat_last
                             cand_credit stat_addr[*] rst_n scan_en test_mode scan_in[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R                 -pin Y  [get_ports clk]
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -from_pin CLK -pin QN $data_inputs
set_load -max    4                                                  [all_outputs]
set_load -min    0.7                                                [all_outputs]
