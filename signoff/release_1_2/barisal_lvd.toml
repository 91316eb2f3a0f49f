# ==============================================================================
# barisal_lvd.toml: top release 1.2, sign-off configuration
# ==============================================================================

# Run from the root of the patched copy, after the engine's release 1.2 run.
# The top's own configuration, which includes the specification's limits
# unchanged, then reads the patched RTL and bench, the synthesis of the
# patched RTL, the layout of the metal-only change and the engine's 1.2
# views and GDS.
include = "signoff/barisal_lvd.toml"
name    = "barisal_lvd-release_1_2"

# The release 1.1 build folder, seen from the copy's root
[vars]
base = ".."

# ==============================================================================
# Frozen start
# ==============================================================================
# The netlist may change only at the cells that eco/release_1_2/top.changes
# rewires: one spare AO22 in each of clusters spare_bay_0 and spare_spine_3,
# the two registers of ENABLE that have a reset, the three gates that read
# the revision bits which change, and the opposite tie cells that now drive
# those bits. Release 1.1 places the opposite tie cells with no connection,
# so the netlist item counts them as added.
[frozen]
start  = "$base/barisal_lvd/final/barisal_lvd.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline", "netlist"]
except = ["spare_bay_0_ao22_0", "spare_spine_3_ao22_0",
          "u_apb.ctrl_enable_q$_DFFE_PP_", "u_apb.u_ctrl_cdc.dst_data[0]$_SDFFE_PP1P_",
          "_19561_", "_19564_", "_23094_",
          "u_revision.u_id_version_0.g_high.u_tie_opposite", "u_revision.u_id_version_1.g_low.u_tie_opposite",
          "u_revision.u_tap_version_0.g_low.u_tie_opposite"]
reason = "release 1.2 by metal alone: three revision bits move onto their opposite tie cells, placed unconnected in release 1.1, and the two ENABLE registers with a reset take their input through a spare AO22 of the nearest cluster, so every cell, fill cell, port and pin stays where release 1.1 placed it"

# ==============================================================================
# Targets of the change
# ==============================================================================
# The check counts a cell as added when it gains its first connection. The
# three opposite tie cells of the revision bits that change are placed in
# release 1.1 with no connection, so they are the three counted here.
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
