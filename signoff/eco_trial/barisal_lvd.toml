# ==============================================================================
# barisal_lvd.toml: top metal-only trial, sign-off configuration
# ==============================================================================

# The top's own configuration with the trial's layout and a frozen start.
# Everything below the frozen table repeats signoff/barisal_lvd.toml, the
# engine's views and GDS included.
include = ["signoff/barisal_lvd.limits.toml", "signoff/barisal_lvd.bumps.toml"]
name    = "barisal_lvd-eco_trial"
design  = "design.json"

[vars]
trial = "build/eco_trial"

[files]
synth = "build/barisal_lvd/synth/barisal_lvd.v"
def   = "$trial/barisal_lvd/barisal_lvd.def"
gds   = "$trial/barisal_lvd/barisal_lvd.gds"

# ==============================================================================
# Frozen start
# ==============================================================================
# The revision bits change the top's constants, so its logic is not frozen.
[frozen]
start  = "build/barisal_lvd/final/barisal_lvd.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the revision bits for release 1.2 move onto their opposite tie cells and one net runs through two spare inverters of the nearest cluster, so every cell, fill cell, port and pin stays where release 1.1 placed it"

# ==============================================================================
# Hardened engine and its macros
# ==============================================================================
# The top is built from its own copy of the engine's views, whose abstract
# has its obstructions held to the engine outline.
[[macro]]
name = "lvd_engine"
lef  = "build/barisal_lvd/engine/lvd_engine.lef"
gds  = "build/barisal_lvd/engine/lvd_engine.gds"
lib  = { slow = "build/barisal_lvd/engine/lvd_engine_slow.lib", typical = "build/barisal_lvd/engine/lvd_engine_typical.lib", fast = "build/barisal_lvd/engine/lvd_engine_fast.lib" }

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
sdc  = ["constraints/barisal_lvd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/barisal_lvd.shift.sdc"]

# ==============================================================================
# Port budgets beside the specification's
# ==============================================================================
# Clocks, raw resets and scan pins have no budget in functional mode
[[timing.port]]
name    = ["core_clk", "pclk", "tck", "rst_n", "presetn", "scan_*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# trst_n comes from the same tester as tms, and its recovery is timed against tck
[[timing.port]]
name     = ["trst_n"]
modes    = ["func"]
input_ns = [0.0, 20.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# ==============================================================================
# Scan
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0, "u_engine_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the stitch puts top scan flops in front of each engine chain, so the engines' scan inputs, which an engine reads only while scan_en is 1, are driven by those flops and not by the scan pins as in the synthesized netlist"

# ==============================================================================
# Crossings
# ==============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each raw reset enters a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP flops asynchronously, with recovery and removal timed against tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_ctrl_cdc.src_toggle*", "u_apb.u_ctrl_cdc.dst_ack*",
          "u_apb.u_status_cdc.src_toggle*", "u_apb.u_status_cdc.dst_ack*",
          "u_bist.status_toggle*", "u_bist.status_ack*", "u_tap.tlr*",
          "u_reset.u_core_reset.stage[1]*"]
reason = "toggle and acknowledge of the APB and BIST status handshakes, the Test-Logic-Reset level and the core reset level, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.start_toggle*"]
stages = 3
reason = "the BIST start toggle takes one stage more than the Test-Logic-Reset level, so a TAP reset is seen first"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_ctrl_cdc.shadow*", "u_apb.u_status_cdc.shadow*", "u_bist.status_shadow*", "u_tap.bist_ctrl*"]
reason = "held words, loaded on the far side only when a synchronized toggle has changed"

[[crossing]]
scheme = "static"
from   = ["u_engine_0.res_list_acs*"]
to     = ["u_apb.prdata*"]
reason = "LIST_ACS, a constant that the engine ties in its netlist, read through the ID register"

# ==============================================================================
# Structure
# ==============================================================================
[[allow]]
what   = "unread_input"
names  = ["pprot"]
reason = "the APB4 protection attributes are ignored by the register file"

[[allow]]
what   = "unread_input"
names  = ["pstrb[2]", "pstrb[3]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]",
          "pwdata[7]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
          "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]",
          "pwdata[31]"]
reason = "CTRL holds ENABLE in bit 0 and ENGINE_MASK in bits 15:8, so no register reads the other write bits or the upper byte strobes"

# ==============================================================================
# Power
# ==============================================================================
# Feed points lie on the M9 straps of each bump's net under a 16 um window
# centred on its 20 um pad, at three heights across the pad. The grid stage
# writes them for the floorplan's bumps, and signoff/barisal_lvd.bumps.toml
# holds the generated copy that sign-off reads. The engine's
# timing views carry no power, so each engine draws the power that its own
# sign-off run measured on its workload of back-to-back K = 80 candidates.
[power]
macro_mw.lvd_engine = 85.8
