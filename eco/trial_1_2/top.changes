# ==============================================================================
# top.changes: trial metal-only change of the top
# ==============================================================================

# Release 1.2 in both revision fields: VERSION {major, minor} = 0x12 and
# the IDCODE's release count 3
version id     0x12
version idcode 3

# The net is found by query: the 10 um placement bin with the highest logic
# density, its nearest spare cluster with two free inverters, and inside the
# bin the signal net with the most setup slack at its driver.
rebuffer densest
