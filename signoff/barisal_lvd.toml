# ==============================================================================
# barisal_lvd.toml: decoder top level, sign-off configuration
# ==============================================================================

include = "signoff/barisal_lvd.limits.toml"
design  = "design.json"

[files]
synth = "build/barisal_lvd/synth/barisal_lvd.v"
def   = "build/barisal_lvd/final/barisal_lvd.def"
gds   = "build/barisal_lvd/final/barisal_lvd.gds"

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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
from   = ["scan_in*"]
to     = ["u_engine_*.scan_in*"]
modes  = ["func"]
reason = "scan data into the engines' chains, which their scan flops take only while scan_en is 1; scan_en is held at 0 in functional mode"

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
# centred on its 20 um pad, at three heights across the pad. The engine's
# timing views carry no power, so each engine draws the power that its own
# sign-off run measured on its workload of back-to-back K = 80 candidates.
[power]
macro_mw.lvd_engine = 85.8
sources.VDD = [
    ["M9", 28.000, 19.000], ["M9", 28.000, 25.000], ["M9", 28.000, 31.000], ["M9", 22.000, 19.000],
    ["M9", 22.000, 25.000], ["M9", 22.000, 31.000], ["M9", 28.000, 119.000], ["M9", 28.000, 125.000],
    ["M9", 28.000, 131.000], ["M9", 22.000, 119.000], ["M9", 22.000, 125.000], ["M9", 22.000, 131.000],
    ["M9", 28.000, 219.000], ["M9", 28.000, 225.000], ["M9", 28.000, 231.000], ["M9", 22.000, 219.000],
    ["M9", 22.000, 225.000], ["M9", 22.000, 231.000], ["M9", 82.000, 69.000], ["M9", 82.000, 75.000],
    ["M9", 82.000, 81.000], ["M9", 76.000, 69.000], ["M9", 76.000, 75.000], ["M9", 76.000, 81.000],
    ["M9", 70.000, 69.000], ["M9", 70.000, 75.000], ["M9", 70.000, 81.000], ["M9", 82.000, 169.000],
    ["M9", 82.000, 175.000], ["M9", 82.000, 181.000], ["M9", 76.000, 169.000], ["M9", 76.000, 175.000],
    ["M9", 76.000, 181.000], ["M9", 70.000, 169.000], ["M9", 70.000, 175.000], ["M9", 70.000, 181.000],
    ["M9", 82.000, 269.000], ["M9", 82.000, 275.000], ["M9", 82.000, 281.000], ["M9", 76.000, 269.000],
    ["M9", 76.000, 275.000], ["M9", 76.000, 281.000], ["M9", 70.000, 269.000], ["M9", 70.000, 275.000],
    ["M9", 70.000, 281.000], ["M9", 130.000, 19.000], ["M9", 130.000, 25.000], ["M9", 130.000, 31.000],
    ["M9", 124.000, 19.000], ["M9", 124.000, 25.000], ["M9", 124.000, 31.000], ["M9", 118.000, 19.000],
    ["M9", 118.000, 25.000], ["M9", 118.000, 31.000], ["M9", 130.000, 119.000], ["M9", 130.000, 125.000],
    ["M9", 130.000, 131.000], ["M9", 124.000, 119.000], ["M9", 124.000, 125.000], ["M9", 124.000, 131.000],
    ["M9", 118.000, 119.000], ["M9", 118.000, 125.000], ["M9", 118.000, 131.000], ["M9", 130.000, 219.000],
    ["M9", 130.000, 225.000], ["M9", 130.000, 231.000], ["M9", 124.000, 219.000], ["M9", 124.000, 225.000],
    ["M9", 124.000, 231.000], ["M9", 118.000, 219.000], ["M9", 118.000, 225.000], ["M9", 118.000, 231.000],
    ["M9", 178.000, 69.000], ["M9", 178.000, 75.000], ["M9", 178.000, 81.000], ["M9", 172.000, 69.000],
    ["M9", 172.000, 75.000], ["M9", 172.000, 81.000], ["M9", 178.000, 169.000], ["M9", 178.000, 175.000],
    ["M9", 178.000, 181.000], ["M9", 172.000, 169.000], ["M9", 172.000, 175.000], ["M9", 172.000, 181.000],
    ["M9", 178.000, 269.000], ["M9", 178.000, 275.000], ["M9", 178.000, 281.000], ["M9", 172.000, 269.000],
    ["M9", 172.000, 275.000], ["M9", 172.000, 281.000], ["M9", 232.000, 19.000], ["M9", 232.000, 25.000],
    ["M9", 232.000, 31.000], ["M9", 226.000, 19.000], ["M9", 226.000, 25.000], ["M9", 226.000, 31.000],
    ["M9", 220.000, 19.000], ["M9", 220.000, 25.000], ["M9", 220.000, 31.000], ["M9", 232.000, 119.000],
    ["M9", 232.000, 125.000], ["M9", 232.000, 131.000], ["M9", 226.000, 119.000], ["M9", 226.000, 125.000],
    ["M9", 226.000, 131.000], ["M9", 220.000, 119.000], ["M9", 220.000, 125.000], ["M9", 220.000, 131.000],
    ["M9", 232.000, 219.000], ["M9", 232.000, 225.000], ["M9", 232.000, 231.000], ["M9", 226.000, 219.000],
    ["M9", 226.000, 225.000], ["M9", 226.000, 231.000], ["M9", 220.000, 219.000], ["M9", 220.000, 225.000],
    ["M9", 220.000, 231.000], ["M9", 280.000, 69.000], ["M9", 280.000, 75.000], ["M9", 280.000, 81.000],
    ["M9", 274.000, 69.000], ["M9", 274.000, 75.000], ["M9", 274.000, 81.000], ["M9", 268.000, 69.000],
    ["M9", 268.000, 75.000], ["M9", 268.000, 81.000], ["M9", 280.000, 169.000], ["M9", 280.000, 175.000],
    ["M9", 280.000, 181.000], ["M9", 274.000, 169.000], ["M9", 274.000, 175.000], ["M9", 274.000, 181.000],
    ["M9", 268.000, 169.000], ["M9", 268.000, 175.000], ["M9", 268.000, 181.000], ["M9", 280.000, 269.000],
    ["M9", 280.000, 275.000], ["M9", 280.000, 281.000], ["M9", 274.000, 269.000], ["M9", 274.000, 275.000],
    ["M9", 274.000, 281.000], ["M9", 268.000, 269.000], ["M9", 268.000, 275.000], ["M9", 268.000, 281.000],
    ["M9", 328.000, 19.000], ["M9", 328.000, 25.000], ["M9", 328.000, 31.000], ["M9", 322.000, 19.000],
    ["M9", 322.000, 25.000], ["M9", 322.000, 31.000], ["M9", 328.000, 119.000], ["M9", 328.000, 125.000],
    ["M9", 328.000, 131.000], ["M9", 322.000, 119.000], ["M9", 322.000, 125.000], ["M9", 322.000, 131.000],
    ["M9", 328.000, 219.000], ["M9", 328.000, 225.000], ["M9", 328.000, 231.000], ["M9", 322.000, 219.000],
    ["M9", 322.000, 225.000], ["M9", 322.000, 231.000], ["M9", 382.000, 69.000], ["M9", 382.000, 75.000],
    ["M9", 382.000, 81.000], ["M9", 376.000, 69.000], ["M9", 376.000, 75.000], ["M9", 376.000, 81.000],
    ["M9", 370.000, 69.000], ["M9", 370.000, 75.000], ["M9", 370.000, 81.000], ["M9", 382.000, 169.000],
    ["M9", 382.000, 175.000], ["M9", 382.000, 181.000], ["M9", 376.000, 169.000], ["M9", 376.000, 175.000],
    ["M9", 376.000, 181.000], ["M9", 370.000, 169.000], ["M9", 370.000, 175.000], ["M9", 370.000, 181.000],
    ["M9", 382.000, 269.000], ["M9", 382.000, 275.000], ["M9", 382.000, 281.000], ["M9", 376.000, 269.000],
    ["M9", 376.000, 275.000], ["M9", 376.000, 281.000], ["M9", 370.000, 269.000], ["M9", 370.000, 275.000],
    ["M9", 370.000, 281.000], ["M9", 430.000, 19.000], ["M9", 430.000, 25.000], ["M9", 430.000, 31.000],
    ["M9", 424.000, 19.000], ["M9", 424.000, 25.000], ["M9", 424.000, 31.000], ["M9", 418.000, 19.000],
    ["M9", 418.000, 25.000], ["M9", 418.000, 31.000], ["M9", 430.000, 119.000], ["M9", 430.000, 125.000],
    ["M9", 430.000, 131.000], ["M9", 424.000, 119.000], ["M9", 424.000, 125.000], ["M9", 424.000, 131.000],
    ["M9", 418.000, 119.000], ["M9", 418.000, 125.000], ["M9", 418.000, 131.000], ["M9", 430.000, 219.000],
    ["M9", 430.000, 225.000], ["M9", 430.000, 231.000], ["M9", 424.000, 219.000], ["M9", 424.000, 225.000],
    ["M9", 424.000, 231.000], ["M9", 418.000, 219.000], ["M9", 418.000, 225.000], ["M9", 418.000, 231.000],
    ["M9", 478.000, 169.000], ["M9", 478.000, 175.000], ["M9", 478.000, 181.000], ["M9", 472.000, 169.000],
    ["M9", 472.000, 175.000], ["M9", 472.000, 181.000], ["M9", 478.000, 269.000], ["M9", 478.000, 275.000],
    ["M9", 478.000, 281.000], ["M9", 472.000, 269.000], ["M9", 472.000, 275.000], ["M9", 472.000, 281.000],
    ["M9", 532.000, 19.000], ["M9", 532.000, 25.000], ["M9", 532.000, 31.000], ["M9", 526.000, 19.000],
    ["M9", 526.000, 25.000], ["M9", 526.000, 31.000], ["M9", 520.000, 19.000], ["M9", 520.000, 25.000],
    ["M9", 520.000, 31.000], ["M9", 532.000, 119.000], ["M9", 532.000, 125.000], ["M9", 532.000, 131.000],
    ["M9", 526.000, 119.000], ["M9", 526.000, 125.000], ["M9", 526.000, 131.000], ["M9", 520.000, 119.000],
    ["M9", 520.000, 125.000], ["M9", 520.000, 131.000], ["M9", 532.000, 219.000], ["M9", 532.000, 225.000],
    ["M9", 532.000, 231.000], ["M9", 526.000, 219.000], ["M9", 526.000, 225.000], ["M9", 526.000, 231.000],
    ["M9", 520.000, 219.000], ["M9", 520.000, 225.000], ["M9", 520.000, 231.000], ["M9", 580.000, 69.000],
    ["M9", 580.000, 75.000], ["M9", 580.000, 81.000], ["M9", 574.000, 69.000], ["M9", 574.000, 75.000],
    ["M9", 574.000, 81.000], ["M9", 568.000, 69.000], ["M9", 568.000, 75.000], ["M9", 568.000, 81.000],
    ["M9", 580.000, 169.000], ["M9", 580.000, 175.000], ["M9", 580.000, 181.000], ["M9", 574.000, 169.000],
    ["M9", 574.000, 175.000], ["M9", 574.000, 181.000], ["M9", 568.000, 169.000], ["M9", 568.000, 175.000],
    ["M9", 568.000, 181.000], ["M9", 580.000, 269.000], ["M9", 580.000, 275.000], ["M9", 580.000, 281.000],
    ["M9", 574.000, 269.000], ["M9", 574.000, 275.000], ["M9", 574.000, 281.000], ["M9", 568.000, 269.000],
    ["M9", 568.000, 275.000], ["M9", 568.000, 281.000],
]
sources.VSS = [
    ["M9", 31.000, 69.000], ["M9", 31.000, 75.000], ["M9", 31.000, 81.000], ["M9", 25.000, 69.000],
    ["M9", 25.000, 75.000], ["M9", 25.000, 81.000], ["M9", 19.000, 69.000], ["M9", 19.000, 75.000],
    ["M9", 19.000, 81.000], ["M9", 31.000, 169.000], ["M9", 31.000, 175.000], ["M9", 31.000, 181.000],
    ["M9", 25.000, 169.000], ["M9", 25.000, 175.000], ["M9", 25.000, 181.000], ["M9", 19.000, 169.000],
    ["M9", 19.000, 175.000], ["M9", 19.000, 181.000], ["M9", 31.000, 269.000], ["M9", 31.000, 275.000],
    ["M9", 31.000, 281.000], ["M9", 25.000, 269.000], ["M9", 25.000, 275.000], ["M9", 25.000, 281.000],
    ["M9", 19.000, 269.000], ["M9", 19.000, 275.000], ["M9", 19.000, 281.000], ["M9", 79.000, 19.000],
    ["M9", 79.000, 25.000], ["M9", 79.000, 31.000], ["M9", 73.000, 19.000], ["M9", 73.000, 25.000],
    ["M9", 73.000, 31.000], ["M9", 67.000, 19.000], ["M9", 67.000, 25.000], ["M9", 67.000, 31.000],
    ["M9", 79.000, 119.000], ["M9", 79.000, 125.000], ["M9", 79.000, 131.000], ["M9", 73.000, 119.000],
    ["M9", 73.000, 125.000], ["M9", 73.000, 131.000], ["M9", 67.000, 119.000], ["M9", 67.000, 125.000],
    ["M9", 67.000, 131.000], ["M9", 79.000, 219.000], ["M9", 79.000, 225.000], ["M9", 79.000, 231.000],
    ["M9", 73.000, 219.000], ["M9", 73.000, 225.000], ["M9", 73.000, 231.000], ["M9", 67.000, 219.000],
    ["M9", 67.000, 225.000], ["M9", 67.000, 231.000], ["M9", 133.000, 69.000], ["M9", 133.000, 75.000],
    ["M9", 133.000, 81.000], ["M9", 127.000, 69.000], ["M9", 127.000, 75.000], ["M9", 127.000, 81.000],
    ["M9", 121.000, 69.000], ["M9", 121.000, 75.000], ["M9", 121.000, 81.000], ["M9", 133.000, 169.000],
    ["M9", 133.000, 175.000], ["M9", 133.000, 181.000], ["M9", 127.000, 169.000], ["M9", 127.000, 175.000],
    ["M9", 127.000, 181.000], ["M9", 121.000, 169.000], ["M9", 121.000, 175.000], ["M9", 121.000, 181.000],
    ["M9", 133.000, 269.000], ["M9", 133.000, 275.000], ["M9", 133.000, 281.000], ["M9", 127.000, 269.000],
    ["M9", 127.000, 275.000], ["M9", 127.000, 281.000], ["M9", 121.000, 269.000], ["M9", 121.000, 275.000],
    ["M9", 121.000, 281.000], ["M9", 181.000, 19.000], ["M9", 181.000, 25.000], ["M9", 181.000, 31.000],
    ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000], ["M9", 169.000, 19.000],
    ["M9", 169.000, 25.000], ["M9", 169.000, 31.000], ["M9", 181.000, 119.000], ["M9", 181.000, 125.000],
    ["M9", 181.000, 131.000], ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
    ["M9", 169.000, 119.000], ["M9", 169.000, 125.000], ["M9", 169.000, 131.000], ["M9", 181.000, 219.000],
    ["M9", 181.000, 225.000], ["M9", 181.000, 231.000], ["M9", 175.000, 219.000], ["M9", 175.000, 225.000],
    ["M9", 175.000, 231.000], ["M9", 169.000, 219.000], ["M9", 169.000, 225.000], ["M9", 169.000, 231.000],
    ["M9", 229.000, 69.000], ["M9", 229.000, 75.000], ["M9", 229.000, 81.000], ["M9", 223.000, 69.000],
    ["M9", 223.000, 75.000], ["M9", 223.000, 81.000], ["M9", 217.000, 69.000], ["M9", 217.000, 75.000],
    ["M9", 217.000, 81.000], ["M9", 229.000, 169.000], ["M9", 229.000, 175.000], ["M9", 229.000, 181.000],
    ["M9", 223.000, 169.000], ["M9", 223.000, 175.000], ["M9", 223.000, 181.000], ["M9", 217.000, 169.000],
    ["M9", 217.000, 175.000], ["M9", 217.000, 181.000], ["M9", 229.000, 269.000], ["M9", 229.000, 275.000],
    ["M9", 229.000, 281.000], ["M9", 223.000, 269.000], ["M9", 223.000, 275.000], ["M9", 223.000, 281.000],
    ["M9", 217.000, 269.000], ["M9", 217.000, 275.000], ["M9", 217.000, 281.000], ["M9", 283.000, 19.000],
    ["M9", 283.000, 25.000], ["M9", 283.000, 31.000], ["M9", 277.000, 19.000], ["M9", 277.000, 25.000],
    ["M9", 277.000, 31.000], ["M9", 271.000, 19.000], ["M9", 271.000, 25.000], ["M9", 271.000, 31.000],
    ["M9", 283.000, 119.000], ["M9", 283.000, 125.000], ["M9", 283.000, 131.000], ["M9", 277.000, 119.000],
    ["M9", 277.000, 125.000], ["M9", 277.000, 131.000], ["M9", 271.000, 119.000], ["M9", 271.000, 125.000],
    ["M9", 271.000, 131.000], ["M9", 283.000, 219.000], ["M9", 283.000, 225.000], ["M9", 283.000, 231.000],
    ["M9", 277.000, 219.000], ["M9", 277.000, 225.000], ["M9", 277.000, 231.000], ["M9", 271.000, 219.000],
    ["M9", 271.000, 225.000], ["M9", 271.000, 231.000], ["M9", 331.000, 69.000], ["M9", 331.000, 75.000],
    ["M9", 331.000, 81.000], ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000],
    ["M9", 319.000, 69.000], ["M9", 319.000, 75.000], ["M9", 319.000, 81.000], ["M9", 331.000, 169.000],
    ["M9", 331.000, 175.000], ["M9", 331.000, 181.000], ["M9", 325.000, 169.000], ["M9", 325.000, 175.000],
    ["M9", 325.000, 181.000], ["M9", 319.000, 169.000], ["M9", 319.000, 175.000], ["M9", 319.000, 181.000],
    ["M9", 331.000, 269.000], ["M9", 331.000, 275.000], ["M9", 331.000, 281.000], ["M9", 325.000, 269.000],
    ["M9", 325.000, 275.000], ["M9", 325.000, 281.000], ["M9", 319.000, 269.000], ["M9", 319.000, 275.000],
    ["M9", 319.000, 281.000], ["M9", 379.000, 19.000], ["M9", 379.000, 25.000], ["M9", 379.000, 31.000],
    ["M9", 373.000, 19.000], ["M9", 373.000, 25.000], ["M9", 373.000, 31.000], ["M9", 367.000, 19.000],
    ["M9", 367.000, 25.000], ["M9", 367.000, 31.000], ["M9", 379.000, 119.000], ["M9", 379.000, 125.000],
    ["M9", 379.000, 131.000], ["M9", 373.000, 119.000], ["M9", 373.000, 125.000], ["M9", 373.000, 131.000],
    ["M9", 367.000, 119.000], ["M9", 367.000, 125.000], ["M9", 367.000, 131.000], ["M9", 379.000, 219.000],
    ["M9", 379.000, 225.000], ["M9", 379.000, 231.000], ["M9", 373.000, 219.000], ["M9", 373.000, 225.000],
    ["M9", 373.000, 231.000], ["M9", 367.000, 219.000], ["M9", 367.000, 225.000], ["M9", 367.000, 231.000],
    ["M9", 433.000, 169.000], ["M9", 433.000, 175.000], ["M9", 433.000, 181.000], ["M9", 427.000, 169.000],
    ["M9", 427.000, 175.000], ["M9", 427.000, 181.000], ["M9", 421.000, 169.000], ["M9", 421.000, 175.000],
    ["M9", 421.000, 181.000], ["M9", 433.000, 269.000], ["M9", 433.000, 275.000], ["M9", 433.000, 281.000],
    ["M9", 427.000, 269.000], ["M9", 427.000, 275.000], ["M9", 427.000, 281.000], ["M9", 421.000, 269.000],
    ["M9", 421.000, 275.000], ["M9", 421.000, 281.000], ["M9", 481.000, 19.000], ["M9", 481.000, 25.000],
    ["M9", 481.000, 31.000], ["M9", 475.000, 19.000], ["M9", 475.000, 25.000], ["M9", 475.000, 31.000],
    ["M9", 469.000, 19.000], ["M9", 469.000, 25.000], ["M9", 469.000, 31.000], ["M9", 481.000, 119.000],
    ["M9", 481.000, 125.000], ["M9", 481.000, 131.000], ["M9", 475.000, 119.000], ["M9", 475.000, 125.000],
    ["M9", 475.000, 131.000], ["M9", 469.000, 119.000], ["M9", 469.000, 125.000], ["M9", 469.000, 131.000],
    ["M9", 481.000, 219.000], ["M9", 481.000, 225.000], ["M9", 481.000, 231.000], ["M9", 475.000, 219.000],
    ["M9", 475.000, 225.000], ["M9", 475.000, 231.000], ["M9", 469.000, 219.000], ["M9", 469.000, 225.000],
    ["M9", 469.000, 231.000], ["M9", 529.000, 69.000], ["M9", 529.000, 75.000], ["M9", 529.000, 81.000],
    ["M9", 523.000, 69.000], ["M9", 523.000, 75.000], ["M9", 523.000, 81.000], ["M9", 517.000, 69.000],
    ["M9", 517.000, 75.000], ["M9", 517.000, 81.000], ["M9", 529.000, 169.000], ["M9", 529.000, 175.000],
    ["M9", 529.000, 181.000], ["M9", 523.000, 169.000], ["M9", 523.000, 175.000], ["M9", 523.000, 181.000],
    ["M9", 517.000, 169.000], ["M9", 517.000, 175.000], ["M9", 517.000, 181.000], ["M9", 529.000, 269.000],
    ["M9", 529.000, 275.000], ["M9", 529.000, 281.000], ["M9", 523.000, 269.000], ["M9", 523.000, 275.000],
    ["M9", 523.000, 281.000], ["M9", 517.000, 269.000], ["M9", 517.000, 275.000], ["M9", 517.000, 281.000],
    ["M9", 583.000, 19.000], ["M9", 583.000, 25.000], ["M9", 583.000, 31.000], ["M9", 577.000, 19.000],
    ["M9", 577.000, 25.000], ["M9", 577.000, 31.000], ["M9", 571.000, 19.000], ["M9", 571.000, 25.000],
    ["M9", 571.000, 31.000], ["M9", 583.000, 119.000], ["M9", 583.000, 125.000], ["M9", 583.000, 131.000],
    ["M9", 577.000, 119.000], ["M9", 577.000, 125.000], ["M9", 577.000, 131.000], ["M9", 571.000, 119.000],
    ["M9", 571.000, 125.000], ["M9", 571.000, 131.000], ["M9", 583.000, 219.000], ["M9", 583.000, 225.000],
    ["M9", 583.000, 231.000], ["M9", 577.000, 219.000], ["M9", 577.000, 225.000], ["M9", 577.000, 231.000],
    ["M9", 571.000, 219.000], ["M9", 571.000, 225.000], ["M9", 571.000, 231.000],
]
