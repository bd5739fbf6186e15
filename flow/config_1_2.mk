# ----------------------------------------------------------------------------
# config_1_2.mk : flow settings for release 1.2
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Placement
# ============================================================================

# The memory clock gates go to their macro clock pins before the spares join.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/memory_gates.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The repair after the tree may use the HB delay cells for hold.
export POST_CTS_TCL = $(DESIGN_DIR)/cts_1_2.tcl
