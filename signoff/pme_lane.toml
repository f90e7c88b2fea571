# =============================================================================
# pme_lane.toml
# Lane partition sign-off configuration
# =============================================================================

include = "signoff/pme_lane.limits.toml"
design  = "designs/pme_lane.json"

[files]
synth = "build/pme_lane/1_synth.v"
odb   = "build/pme_lane/6_final.odb"
gds   = "build/pme_lane/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pme_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pme_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The clock pin is driven by a leaf buffer of the top tree.
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Half the period each side of the lane edge for setup, in both modes. The
# minimum of 0 is the earliest arrival against the lane's mean clock arrival
# at FF: the spine port registers are clocked within the port window of that
# mean, and their clock-to-output covers the offset. Data inputs come from a
# spine port register beside the edge, and outputs drive one over about
# 15 um of wire.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "SDFHx1_ASAP7_75t_R"
load_ff    = 4.0

# The chip's scan ports take 40% of the period in every mode and the top's
# wire up to 30%, which leaves the lane 30% for its scan paths.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["beat_last"]
reason = "the scan window's tail is cleared by beat_first, so the lane needs no last-beat flag; the port keeps one beat format for every lane"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
