# ============================================================================
# tsr_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/tsr_top.limits.toml"
design   = "designs/tsr_top.json"
patience = 3

[files]
synth = "build/tsr_top/1_synth.v"
def   = "build/tsr_top/final.def"
gds   = "build/tsr_top/final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "tsr_slice"
lef  = "build/tsr_slice/views/tsr_slice.lef"
gds  = "build/tsr_slice/final.gds"
lib  = { slow = "build/tsr_slice/views/tsr_slice_SS.lib", typical = "build/tsr_slice/views/tsr_slice_TT.lib", fast = "build/tsr_slice/views/tsr_slice_FF.lib" }
