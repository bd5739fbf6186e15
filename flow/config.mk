# ----------------------------------------------------------------------------
# config.mk : flow settings for itria_ce on asap7
# ----------------------------------------------------------------------------

export DESIGN_NAME     = itria_ce
export DESIGN_NICKNAME = itria_ce
export PLATFORM        = asap7

# The flow starts from the synthesized netlist, which the Makefile copies in.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(DESIGN_DIR)/../constraints/itria_ce_func.sdc

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT first, so flops, clock gates and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The fakerams have a typical view only; it stands in at both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design's settings, so it is
# overridden. DFFHQx4 has no scan twin, and flops stay LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                                 DFFHQN*_ASAP7_75t_SL

export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the ten-lane synthesis at 52% utilization (cells and macros
# 11,038.9 um2), 2,240 sites by 650 rows; frozen at RTL freeze.
export DIE_AREA  = 0 0 123.12 178.2
export CORE_AREA = 1.08 1.35 122.04 176.85

export IO_CONSTRAINTS      = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan flops replace plain flops once the rows exist.
export POST_FLOORPLAN_TCL = $(wildcard $(DESIGN_DIR)/scan_swap.tcl)

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells have places.
export POST_GLOBAL_PLACE_TCL = $(wildcard $(DESIGN_DIR)/scan_stitch.tcl)

# Spare cells join once the logic has places, and are legalised with it.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/spares.tcl

export TNS_END_PERCENT = 100

# ============================================================================
# Clock tree
# ============================================================================

# The tree's own repair is skipped: cts.tcl reads the SDC again on the built
# tree, so that the port budgets follow it, and repairs from there.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# Hold is repaired to 10 ps of slack at both corners, because extraction of
# the routed wires takes a few ps off the estimate at FF.
export HOLD_SLACK_MARGIN = 10

# ============================================================================
# Routing
# ============================================================================

export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route.tcl

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
