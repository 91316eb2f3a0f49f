# ==============================================================================
# engine.changes: trial metal-only change of the engine
# ==============================================================================

# The net is found by query: the 10 um placement bin with the highest logic
# density, its nearest spare cluster with two free inverters, and inside the
# bin the signal net with the most setup slack at its driver.
rebuffer densest
