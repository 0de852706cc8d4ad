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

[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]
