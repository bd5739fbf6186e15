# ----------------------------------------------------------------------------
# config_1_4.mk : flow settings for release 1.4, the 1.2 block in a 162.0 um
#                 high outline
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# ============================================================================
# Floorplan
# ============================================================================

# Ten of the modem's 16.2 um M8 pitches high, and 2,073 sites wide: at most
# 112.0 um, the aspect of 1.0. The core keeps the insets of 1.0.
export DIE_AREA  = 0 0 111.96 162.0
export CORE_AREA = 1.08 1.35 110.88 160.65

# The floorplan repair runs before any stage sets the dont-use list.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/dont_use.tcl

# ============================================================================
# Placement
# ============================================================================

# Derived from the row area: the 1.2 placement density stood 12 points above
# the global placement fill of the scan-swapped netlist (49.9%), and that
# netlist fills 62.7% of the 1.4 rows; the same headroom, rounded up.
export PLACE_DENSITY = 0.78

# ============================================================================
# Clock tree
# ============================================================================

# The repair after the tree may use all four HB delay cells for hold.
export POST_CTS_TCL = $(DESIGN_DIR)/cts_1_4.tcl

# ============================================================================
# ECO stage
# ============================================================================

# Hold is repaired on the sign-off parasitics where it reads under the 6 ps
# that 1.4 must keep at FF.
export ECO_HOLD_FLOOR = 6
