# ----------------------------------------------------------------------------
# views.mk : hand-off view and pair timing tool invocations
# ----------------------------------------------------------------------------

TIMING_TOOL := sta

# ============================================================================
# Flow settings
# ============================================================================

# $(1) flow variable
flow_variable = $(shell $(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')

# The view corners SS, TT and FF are the platform's WC, TC and BC lists. The
# memories have a typical view only, which stands in at every corner.
VIEW_LIBRARY_LIST_ss := WC_NLDM_LIB_FILES
VIEW_LIBRARY_LIST_tt := TC_NLDM_LIB_FILES
VIEW_LIBRARY_LIST_ff := BC_NLDM_LIB_FILES

# $(1) corner
corner_lib_files = $(call flow_variable,$(VIEW_LIBRARY_LIST_$(1))) $(call flow_variable,ADDITIONAL_LIBS)

# ============================================================================
# Views of the routed block
# ============================================================================

# $(1) LEF, $(2) flow variant (default: the ECO variant)
define write_abstract
	mkdir -p $(dir $(1))
	VIEW_LEF=$(abspath $(1)) $(call run_variant_script,$(or $(2),eco),flow/views/abstract.tcl,views_lef)
	test -s $(1)
endef

# Timer settings that bring the layout tool's timing of the block to the
# sign-off timer's before the model is written.
VIEW_TIMER_SETTINGS := tools/view_timer.tcl

# $(1) corner, $(2) constraints, $(3) Liberty, $(4) flow variant (default: the
# ECO variant)
define write_timing_view
	mkdir -p $(dir $(3))
	VIEW_CORNER=$(1) VIEW_SDC=$(abspath $(2)) VIEW_LIBERTY=$(abspath $(3)) \
	VIEW_LIB_FILES="$(call corner_lib_files,$(1))" VIEW_TIMER_SETTINGS=$(CURDIR)/$(VIEW_TIMER_SETTINGS) \
	    $(call run_variant_script,$(or $(4),eco),flow/views/timing_model.tcl,views_$(1))
	test -s $(3)
endef

# ============================================================================
# Abutted pair
# ============================================================================

# $(1) block LEF, $(2) pair DEF
define place_pair
	mkdir -p $(dir $(2))
	PAIR_TECH_LEF=$(call flow_variable,TECH_LEF) PAIR_BLOCK_LEF=$(1) PAIR_VERILOG=tests/pair/itria_pair.v \
	PAIR_DEF=$(2) $(LAYOUT_TOOL) -no_init -no_splash -exit tests/pair/place_pair.tcl \
	    > $(2:.def=.log) 2>&1 || { tail -20 $(2:.def=.log); exit 1; }
	grep '^pair placement' $(2:.def=.log)
endef

# $(1) flat or model, $(2) corner, $(3) slacks, $(4) further variables
define time_pair
	mkdir -p $(dir $(3))
	PAIR_MODE=$(1) PAIR_CORNER=$(2) PAIR_LIB_FILES="$(call corner_lib_files,$(2))" \
	PAIR_VERILOG=tests/pair/itria_pair.v PAIR_SDC=tests/pair/itria_pair.sdc PAIR_SLACKS=$(3) $(4) \
	    $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit tests/pair/pair_timing.tcl \
	    > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
	grep '^pair timing' $(3:.txt=.log)
endef
