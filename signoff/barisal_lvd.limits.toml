# ==============================================================================
# barisal_lvd.limits.toml: decoder top level, specification limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 22000                          # ceiling, twice the 11,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.6                      # top share of 3% at 1.25x peak power (2.0% / 1.25)

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ==============================================================================
# Clocks
# ==============================================================================
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "tck"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ==============================================================================
# Ports, functional mode
# ==============================================================================
# LLR stream from the adjacent demapper
[[timing.port]]
name      = ["llr_valid", "llr_ready", "llr_data*", "llr_desc*", "llr_last"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Results to the DCI parser across the modem
[[timing.port]]
name      = ["res_valid", "res_ready", "res_data*"]
modes     = ["func"]
input_ns  = [0.0, 0.611]
output_ns = [0.0, 0.611]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# APB4
[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# TAP
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ==============================================================================
# Ports, scan shift
# ==============================================================================
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ==============================================================================
# Throughput and the five-carrier deadline
# ==============================================================================
[[goal]]
figure = "k80_cycles_over_bound"
value  = "bench_k80_cycles - (240.0 * 64.0 / bench_list_acs + 300.0)"
max    = 0.0

[[goal]]
figure = "bench_list_acs"
min    = 4.0
max    = 8.0

[[goal]]
figure = "bench_burst_ns"
max    = 100000.0

# ==============================================================================
# Outline, fixed at RTL freeze: 628.992 x 315.360 um, a 2:1 rectangle
# ==============================================================================
[[goal]]
figure = "die_area_um2"
min    = 198358.0
max    = 198360.0
