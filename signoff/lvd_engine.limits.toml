# ==============================================================================
# lvd_engine.limits.toml: list Viterbi engine, specification limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 50000                          # ceiling, twice the 25,000-cell estimate

[limits]
ir_drop_pct = 0.8                      # engine share of 3% at 1.25x peak power (1.0% / 1.25)

[routing]
top_layer        = "M5"
top_supply_layer = "M6"

# SRAM power for IR analysis, per active macro at 0.9 GHz
[power]
macro_mw.fakeram_256x128   = 4.0
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeram7_256x32   = 1.5

# ==============================================================================
# Clocks
# ==============================================================================
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ==============================================================================
# Throughput: a K = 80 candidate in at most 3K x 64/P + 300 cycles, P from 4 to 8
# ==============================================================================
[[goal]]
figure = "k80_cycles_over_bound"
value  = "bench_k80_cycles - (240.0 * 64.0 / bench_list_acs + 300.0)"
max    = 0.0

[[goal]]
figure = "bench_list_acs"
min    = 4.0
max    = 8.0

# ==============================================================================
# Outline, fixed at RTL freeze: 133.488 x 131.760 um, 53% starting utilization
# ==============================================================================
[[goal]]
figure = "die_area_um2"
min    = 17588.0
max    = 17589.0
