# =============================================================================
# pme_top_views.sdc
# Engine top level, for writing its timing views
# =============================================================================

# The views are written without uncertainty, port budgets or drivers.
# write_timing_model sets port delays, loads and derates aside, and it folds
# any driving cell's load-dependent delay into the arcs, which the chip's own
# driver would then add again. The inputs get a transition instead.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk     -period 888   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The views describe functional mode, with the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# The views describe functional mode, with the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Register clock crossings
# -----------------------------------------------------------------------------
# The request level enters the core through a two-flop synchronizer, and the
# held request words are read only after it, so one core period bounds them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The busy and acknowledge levels return through two-flop synchronizers, and
# the held result is read only after the acknowledge, so one core period
# bounds them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------
# Each asynchronous reset is sampled by its own synchronizer, so only its
# wire delay is bounded, to one core period, and it has no hold relation.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# -----------------------------------------------------------------------------
# Transitions and loads
# -----------------------------------------------------------------------------
# 20 ps is the slow-corner output transition of BUFx4_ASAP7_75t_R at its
# smallest table load, the driver that the functional SDC assumes.
set_input_transition 20 [all_inputs]
set_load             4  [all_outputs]
