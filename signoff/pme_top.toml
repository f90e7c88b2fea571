# =============================================================================
# pme_top.toml
# Engine top level sign-off configuration
# =============================================================================

include  = ["signoff/pme_top.limits.toml", "signoff/pme_top.sources.toml"]
design   = "design.json"
patience = 4

# The lane's views, which -D lane=FOLDER points elsewhere
[vars]
lane = "build/pme_lane"

[files]
synth = "build/pme_top/1_synth.v"
odb   = "build/pme_top/6_final.odb"
gds   = "build/pme_top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pme_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pme_top_shift.sdc"]

# Scan data ports keep the shift share of the period in functional mode too
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# -----------------------------------------------------------------------------
# Macros and the hardened lane
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# The fast corner is where hold binds, and setup there has over 150 ps to
# spare, so it reads the lane's early view. The slow corner reads the late
# view for setup, and its hold on paths out of the lanes rests on flat timing.
[[macro]]
name = "pme_lane"
lef  = "$lane/pme_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$lane/pme_lane_ss.lib", typical = "$lane/pme_lane_tt.lib", fast = "$lane/pme_lane_ff_early.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after placement"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each asynchronous reset is sampled by a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["req_level_reg"]
reason = "the register port request level enters the core clock domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["busy_level_reg", "ack_level_reg"]
reason = "the busy and acknowledge levels return to the register clock domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["req_write_reg", "req_addr[*]_reg", "req_wdata[*]_reg"]
reason = "the request words are held from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["reg_result[*]_reg"]
reason = "the result is held from before the acknowledge level rises until the next request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points come from the included sources file
[power]
workload = "test=workload"
