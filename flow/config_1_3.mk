# ----------------------------------------------------------------------------
# config_1_3.mk : flow settings for release 1.3
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(DESIGN_DIR)/../constraints/itria_ce_1_3_func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# The floorplan repair runs before any stage sets the dont-use list.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/dont_use.tcl

# ============================================================================
# Placement
# ============================================================================

# The estimate and pilot port registers go to their pins, and the memory
# clock gates to their macro clock pins, before the spares join.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/port_registers.tcl
