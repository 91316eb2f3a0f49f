# ==============================================================================
# lvd_engine.toml: engine release 1.2, sign-off configuration
# ==============================================================================

# Run from the root of the patched copy. The engine's own configuration,
# which includes the specification's limits unchanged, then reads the
# patched RTL and bench, the synthesis of the patched RTL and the layout of
# the metal-only change.
include = "signoff/lvd_engine.toml"
name    = "lvd_engine-release_1_2"

# The release 1.1 build folder, seen from the copy's root
[vars]
base = ".."

# ==============================================================================
# Frozen start
# ==============================================================================
# The netlist may change only at the cells that eco/release_1_2/engine.changes
# names: eight spares of cluster spare_traceback_4 and the register of
# result bit 95. The register's old input gate keeps its inputs, and the
# check does not count the output that it loses.
[frozen]
start  = "$base/lvd_engine/final/lvd_engine.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline", "netlist"]
except = ["spare_traceback_4_nor2_0", "spare_traceback_4_nand2_0", "spare_traceback_4_nand2_1",
          "spare_traceback_4_nand2_2", "spare_traceback_4_inv1_0", "spare_traceback_4_aoi21_0",
          "spare_traceback_4_oai21_0", "spare_traceback_4_oai21_1", "u_crc.result_data[95]$_DFFE_PP_"]
reason = "release 1.2 by metal alone: AMBIG in result bit 95 is made by eight spare gates of the nearest cluster and rewired into the existing register of that bit, so every cell, fill cell, port and pin stays where release 1.1 placed it"

# ==============================================================================
# Targets of the change
# ==============================================================================
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
