# ==============================================================================
# lvd_engine.toml: engine metal-only trial, sign-off configuration
# ==============================================================================

# The engine's own configuration with the trial's layout and a frozen start.
# Everything below the frozen table repeats signoff/lvd_engine.toml.
include = "signoff/lvd_engine.limits.toml"
name    = "lvd_engine-eco_trial"
design  = "designs/lvd_engine.json"

[vars]
trial = "build/eco_trial"

[files]
synth = "build/lvd_engine/synth/lvd_engine.v"
def   = "$trial/lvd_engine/lvd_engine.def"
gds   = "$trial/lvd_engine/lvd_engine.gds"

# ==============================================================================
# Frozen start
# ==============================================================================
# Inverter pairs are the only logic change that the frozen logic item allows,
# and a spare pair is all that the trial adds.
[frozen]
start  = "build/lvd_engine/final/lvd_engine.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
reason = "a metal-only change: one net runs through two spare inverters of the nearest cluster, so every cell, fill cell, port and pin stays where release 1.1 placed it"

# ==============================================================================
# Macros
# ==============================================================================
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lvd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lvd_engine.shift.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================
# The top registers the far end of every spine port beside the engine, and
# the outside takes 60% of the period (derived in constraints/lvd_engine.func.sdc).
[[timing.port]]
name      = ["rst_n", "ld_*", "res_*", "bist_*"]
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Clock and scan pins have no budget in functional mode
[[timing.port]]
name    = ["core_clk", "scan_*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan pins run straight to the top's west pins, 4 ns there and up to 1 ns of spine
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ==============================================================================
# Structure
# ==============================================================================
[[allow]]
what   = "constant_output"
names  = ["res_list_acs"]
reason = "res_list_acs reports the LIST_ACS parameter to the top's ID register"
