# ----------------------------------------------------------------------------
# dont_use.tcl : dont-use list ahead of the floorplan repair
# ----------------------------------------------------------------------------

# The stock floorplan step sizes cells for setup before any step has read
# DONT_USE_CELLS, so it could pick xp cells that every later step bars.
set_dont_use $::env(DONT_USE_CELLS)
