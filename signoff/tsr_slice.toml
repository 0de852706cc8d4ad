# ============================================================================
# tsr_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/tsr_slice.limits.toml"
design  = "designs/tsr_slice.json"

[files]
synth = "build/tsr_slice/1_synth.v"
def   = "build/tsr_slice/final.def"
gds   = "build/tsr_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tsr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsr_slice.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The slice's own budgets, from the strip traverse in the plan's budget table.
# Bus ports give back 21 ps of derate on the slice's clock latency, which the
# flat traverse counts once (constraints/tsr_slice.sdc).
[[timing.port]]
name      = ["rf_*"]
input_ns  = [0.0, 0.534]
output_ns = [0.0, 0.534]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["req_in*"]
input_ns  = [0.025, 0.060]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["req_out*"]
output_ns = [0.0, 0.5377]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ret_in*", "ctl_in*", "rst_in_n"]
input_ns  = [0.015, 0.5677]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ret_out*", "ctl_out*", "rst_out_n"]
output_ns = [0.0, 0.080]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["slice_id*"]
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["core_clk"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "the slice's position strap, which the top ties to a constant; the constraints keep only a bound of one period on it, and the assertion slice_id_static holds it stable in every bench run"

# ---------------------------------------------------------------- benches
# The top-level bench tests the slice where it stands, as slice 7, whose
# bus outputs to the north drive no other slice. This bench holds the
# slice alone in reset and checks that the return, control and reset buses
# leave it as they came, in every cycle, at three positions.
[[extra_bench]]
top      = "tsr_slice_feed_tb"
files    = ["tb/tsr_slice_feed_tb.sv"]
plusargs = ["+slice=7", "+slice=3 +cycles=200", "+slice=0 +cycles=200"]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that end each scan chain where it leaves the slice, added by the layout flow"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]
