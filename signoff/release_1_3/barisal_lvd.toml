# ==============================================================================
# barisal_lvd.toml: top release 1.3, sign-off configuration
# ==============================================================================

# Run from the root of the patched copy, after the engine's run there. The
# top's own configuration, which includes the specification's limits
# unchanged, then reads the patched RTL, bench and crossing list, the
# synthesis of the patched RTL, the new layout of the top and the engine's
# release 1.2 views and GDS. The layout is built again from the patched
# netlist, so no frozen start applies.
include = "signoff/barisal_lvd.toml"
name    = "barisal_lvd-release_1_3"
