# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout tool invocations
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL    := /usr/local/bin/laypnr
PICTURE_TOOL   := openroad
THREADS        ?= 8

# ============================================================================
# Synthesis
# ============================================================================

# $(1) netlist folder, $(2) constraints, $(3) sources
define run_synthesis
	mkdir -p $(1)
	$(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(1)/synthesis.log 2>&1 \
	    || { tail -20 $(1)/synthesis.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(1)/synthesis.log
endef

# ============================================================================
# Layout
# ============================================================================

# laypnr's tree builder spends skew on slack unless -max_skew bounds it. The
# bound holds the tree and its routing reserve under the 50 ps skew aim, and
# takes the place of the flow's own tree options.
LAYOUT_CTS_ARGS := -max_skew 40

# Each release lays out in a build folder and flow variant of its own, with
# the settings file that it names.
LAYOUT_CONFIG  ?= flow/config.mk
LAYOUT_VARIANT ?= base

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
            FLOW_VARIANT=$(LAYOUT_VARIANT) \
            WORK_HOME=$(FLOW_WORK) \
            OPENROAD_EXE=$(LAYOUT_TOOL) \
            NUM_CORES=$(THREADS) \
            CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# $(1) flow targets
define run_layout
	$(FLOW_MAKE) $(1)
endef

# $(1) layout script, $(2) log name
define run_layout_script
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)
endef

# The final stages run on the ECO variant of the layout, and each later
# release on a variant of its own.
# $(1) flow variant, $(2) flow targets
define run_variant_layout
	$(FLOW_MAKE) FLOW_VARIANT=$(1) $(2)
endef

# $(1) flow variant, $(2) layout script, $(3) log name
define run_variant_script
	$(FLOW_MAKE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)
endef

# $(1) flow targets
run_final_layout = $(call run_variant_layout,eco,$(1))

# $(1) layout script, $(2) log name
run_final_script = $(call run_variant_script,eco,$(1),$(2))

# $(1) layout database, $(2) DEF
define write_def
	$(FLOW_MAKE) $(notdir $(1)).def
	mv $(dir $(1))$(notdir $(1)).def $(2)
endef

# ============================================================================
# Pictures
# ============================================================================

# $(1) picture script, $(2) DEF, $(3) picture
define draw_layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(2) LAYOUT_PICTURE=$(3) \
	    $(PICTURE_TOOL) -no_splash -exit $(1) > $(3:.png=.log) 2>&1
endef
