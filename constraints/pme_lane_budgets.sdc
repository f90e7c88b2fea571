# =============================================================================
# pme_lane_budgets.sdc
# Lane partition port budgets by interface
# =============================================================================

# Each lane port meets a spine register across the edge, so the period is
# split evenly for setup. The minimum of 0 is the earliest arrival against
# the lane's mean clock arrival: the spine port registers are clocked within
# the port window of that mean, and their clock-to-output at FF covers the
# offset.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set half   [expr {0.5 * $period}]

# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------
set beat_inputs [get_ports {beat_valid beat_kind[*] beat_data[*] beat_bytes[*] beat_offset[*] beat_flow[*] beat_first beat_last}]

set_input_delay  {*}$core -max $half $beat_inputs
set_input_delay  {*}$core -min 0     $beat_inputs
set_output_delay {*}$core -max $half [get_ports beat_credit]
set_output_delay {*}$core -min 0     [get_ports beat_credit]

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------
set candidate_outputs [get_ports {cand_valid cand_data[*]}]

set_input_delay  {*}$core -max $half [get_ports cand_credit]
set_input_delay  {*}$core -min 0     [get_ports cand_credit]
set_output_delay {*}$core -max $half $candidate_outputs
set_output_delay {*}$core -min 0     $candidate_outputs

# -----------------------------------------------------------------------------
# Status
# -----------------------------------------------------------------------------
set_input_delay  {*}$core -max $half [get_ports {stat_addr[*]}]
set_input_delay  {*}$core -min 0     [get_ports {stat_addr[*]}]
set_output_delay {*}$core -max $half [get_ports {stat_data[*]}]
set_output_delay {*}$core -min 0     [get_ports {stat_data[*]}]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
set_input_delay  {*}$core -max $half [get_ports rst_n]
set_input_delay  {*}$core -min 0     [get_ports rst_n]

# -----------------------------------------------------------------------------
# Scan data
# -----------------------------------------------------------------------------
# The chip's scan ports take 40% of the period in every mode and the top's
# wire to the lane edge up to 30%, which leaves the lane 30% for its scan
# paths. The same split holds in shift mode at the shift period.
set scan_external [expr {0.7 * $period}]

set_input_delay  {*}$core -max $scan_external [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0              [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_external [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0              [get_ports {scan_out[*]}]
