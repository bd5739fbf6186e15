# ----------------------------------------------------------------------------
# trace_1_3.mk : transfer traces of release 1.3 against 1.2
# ----------------------------------------------------------------------------

include tools/trace_1_3.mk

TRACE_13_WORK     := $(R13)/checks/trace
TRACE_13_DESIGN   := revision/1.3/design.json
TRACE_13_RUNS     := $(shell sed -n 's/^ *"+test=\([a-z_]*\)".*/\1/p' $(TRACE_13_DESIGN))
TRACE_13_PERIOD   := $(shell sed -n '/"port": "clk"/,/}/s/.*"period_ns": *\([0-9.]*\).*/\1/p' $(TRACE_13_DESIGN))
TRACE_13_DIRECTED := passes_back_to_back sink_patterns skid_closing skid_reset
TRACE_13_MODELS   := $(sort $(wildcard model/fakeram*.sv))
TRACE_13_PROBE    := tests/trace/itria_port_trace.sv
TRACE_13_BENCH    := revision/1.3/itria_tb_grade.sv
TRACE_13_SCRIPT   := tests/trace/run_trace_1_3.py
TRACE_13_FAULTS   := tests/trace/flipped_closing_beat.patch tests/trace/third_llr_stage.patch
TRACE_13_INPUTS   := $(R12_SOURCE)/patched $(R13_SOURCE)/patched $(TRACE_13_DESIGN) $(TRACE_13_PROBE) \
                     $(TRACE_13_BENCH) $(TRACE_13_SCRIPT) tests/trace/run_trace.py
TRACE_13_CHECKS   := $(patsubst tests/trace/%.patch,check-trace-1.3-%,$(TRACE_13_FAULTS))

.PHONY: check-trace-1.3 check-trace-1.3-fault $(TRACE_13_CHECKS)

# ============================================================================
# File lists and comparison
# ============================================================================

# $(1) work folder, $(2) RTL files, $(3) testbench folder, $(4) list name
# Each release runs its own copy of the locked testbench and package.
define trace_13_lists
	printf '%s\n' $(abspath $(1)/clock_gate.v $(TRACE_13_MODELS) $(2) model/itria_model_pkg.sv \
	    $(3)/itria_tb_pkg.sv $(3)/itria_tb.sv $(TRACE_13_PROBE)) > $(1)/$(4)_locked.f
	printf '%s\n' $(abspath $(1)/clock_gate.v $(TRACE_13_MODELS) $(2) model/itria_model_pkg.sv \
	    $(3)/itria_tb_pkg.sv $(TRACE_13_BENCH) $(TRACE_13_PROBE)) > $(1)/$(4)_grade.f
endef

# $(1) work folder
define trace_13_setup
	test -n "$(TRACE_13_RUNS)"
	test -n "$(TRACE_13_PERIOD)"
	rm -rf $(1)
	mkdir -p $(1)
	sed 's/\<ICGx2_ASAP7_75t_R\>/ICGx2_ASAP7_75t_L/g' $(KIT_SEQ_MODEL) > $(1)/clock_gate.v
	grep -q 'module ICGx2_ASAP7_75t_L' $(1)/clock_gate.v
endef

# $(1) work folder, $(2) same, or the kind of difference that a fault must show
define trace_13_compare
	TRACE_SIM_COMMAND='$(TRACE_13_SIM_COMMAND) +period_ns=$(TRACE_13_PERIOD)' \
	    python3 $(TRACE_13_SCRIPT) $(1) $(2) $(TRACE_13_JOBS) \
	    itria_tb:$(1)/reference_locked.f:$(1)/candidate_locked.f:$(subst $(space),$(comma),$(strip $(TRACE_13_RUNS))) \
	    itria_tb_grade:$(1)/reference_grade.f:$(1)/candidate_grade.f:$(subst $(space),$(comma),$(strip $(TRACE_13_DIRECTED)))
endef

# ============================================================================
# 1.3 against 1.2
# ============================================================================

check-trace-1.3: $(TRACE_13_INPUTS)
	$(call trace_13_setup,$(TRACE_13_WORK))
	$(call trace_13_lists,$(TRACE_13_WORK),$(R12_RTL),$(R12_SOURCE)/tb,reference)
	$(call trace_13_lists,$(TRACE_13_WORK),$(R13_RTL),$(R13_SOURCE)/tb,candidate)
	$(call trace_13_compare,$(TRACE_13_WORK),same)

# ============================================================================
# Faults that the comparison must find
# ============================================================================

# One changed beat and a third LLR stage, each patched into its own copy of
# the 1.3 RTL. Both run, and the target passes only if each shows as the
# kind of difference that it makes.
TRACE_13_KIND_flipped_closing_beat := beat
TRACE_13_KIND_third_llr_stage      := llr

check-trace-1.3-fault:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(TRACE_13_CHECKS)

$(TRACE_13_CHECKS): check-trace-1.3-%: tests/trace/%.patch $(TRACE_13_INPUTS)
	$(call trace_13_setup,$(TRACE_13_WORK)_$*)
	mkdir -p $(TRACE_13_WORK)_$*/source
	cp -r $(R13_SOURCE)/rtl $(TRACE_13_WORK)_$*/source/
	patch -d $(TRACE_13_WORK)_$*/source -p1 --forward --no-backup-if-mismatch --reject-file=- < $<
	$(call trace_13_lists,$(TRACE_13_WORK)_$*,$(R12_RTL),$(R12_SOURCE)/tb,reference)
	$(call trace_13_lists,$(TRACE_13_WORK)_$*,$(patsubst $(R13_SOURCE)/%,$(TRACE_13_WORK)_$*/source/%,$(R13_RTL)),$(R13_SOURCE)/tb,candidate)
	test -n "$(TRACE_13_KIND_$*)"
	$(call trace_13_compare,$(TRACE_13_WORK)_$*,$(TRACE_13_KIND_$*))
