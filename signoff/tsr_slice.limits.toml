# ------------------------------------------------------------------
# tsr_slice.limits.toml
# Slice partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ------------------------------------------------------------------
# Frozen outline, 196.020 x 76.680 um
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 15031
