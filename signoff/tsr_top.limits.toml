# ------------------------------------------------------------------
# tsr_top.limits.toml
# Top level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["core_clk", "fab_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name      = ["rf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["seq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[goal]]
figure = "bench_wave_cycles"
max    = 16.1

# ------------------------------------------------------------------
# Frozen outline, 204.228 x 754.920 um
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 154176
