# ----------------------------------------------------------------------------
# wire_rc.tcl : wire parasitics for placement estimates
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure (51 ohm/um) is far above the M5 the tree is
# routed on (19 ohm/um), which inflates insertion delay and hold repair.
set_wire_rc -clock -layer M5
