# ----------------------------------------------------------------------------
# trace.mk : port traces of release 1.2 against 1.1
# ----------------------------------------------------------------------------

include tools/trace.mk

TRACE_WORK     := $(R12)/checks/trace
TRACE_RUNS     := $(shell sed -n 's/^ *"+test=\([a-z_]*\)".*/\1/p' eco/1.1/design.json)
TRACE_DIRECTED := reset_core_first reset_apb_first thresh_at_start served_at_start coef_at_start back_to_back
TRACE_MODELS   := $(sort $(wildcard model/fakeram*.sv))
TRACE_PROBE    := tests/trace/itria_port_trace.sv
TRACE_BENCH    := revision/1.2/itria_tb_gates.sv
TRACE_SCRIPT   := tests/trace/run_trace.py
TRACE_FAULT    := tests/trace/late_memory_gate.patch
FAULT_SOURCE   := $(TRACE_WORK)_fault/source
FAULT_RTL      := $(patsubst rtl/%,$(FAULT_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: check-trace-1.2 check-trace-1.2-fault

# ============================================================================
# File lists
# ============================================================================

# $(1) work folder, $(2) RTL files, $(3) testbench folder, $(4) list name
# Each release runs its own copy of the locked testbench, and the 1.2 bench
# takes the testbench package of 1.1.
define trace_lists
	printf '%s\n' $(abspath $(1)/clock_gate.v $(TRACE_MODELS) $(2) model/itria_model_pkg.sv \
	    $(3)/itria_tb_pkg.sv $(3)/itria_tb.sv $(TRACE_PROBE)) > $(1)/$(4)_locked.f
	printf '%s\n' $(abspath $(1)/clock_gate.v $(TRACE_MODELS) $(2) model/itria_model_pkg.sv \
	    $(R11_SOURCE)/tb/itria_tb_pkg.sv $(TRACE_BENCH) $(TRACE_PROBE)) > $(1)/$(4)_gates.f
endef

# $(1) work folder
define trace_setup
	test -n "$(TRACE_RUNS)"
	rm -rf $(1)
	mkdir -p $(1)
	sed 's/\<ICGx2_ASAP7_75t_R\>/ICGx2_ASAP7_75t_L/g' $(KIT_SEQ_MODEL) > $(1)/clock_gate.v
	grep -q 'module ICGx2_ASAP7_75t_L' $(1)/clock_gate.v
endef

# $(1) work folder, $(2) same or different
define trace_compare
	TRACE_SIM_COMMAND='$(TRACE_SIM_COMMAND)' python3 $(TRACE_SCRIPT) $(1) $(2) $(TRACE_JOBS) \
	    itria_tb:$(1)/reference_locked.f:$(1)/candidate_locked.f:$(subst $(space),$(comma),$(strip $(TRACE_RUNS))) \
	    itria_tb_gates:$(1)/reference_gates.f:$(1)/candidate_gates.f:$(subst $(space),$(comma),$(strip $(TRACE_DIRECTED)))
endef

# ============================================================================
# 1.2 against 1.1
# ============================================================================

check-trace-1.2: $(R11_SOURCE)/patched $(R12_SOURCE)/patched $(TRACE_PROBE) $(TRACE_BENCH) $(TRACE_SCRIPT)
	$(call trace_setup,$(TRACE_WORK))
	$(call trace_lists,$(TRACE_WORK),$(R11_RTL),$(R11_SOURCE)/tb,reference)
	$(call trace_lists,$(TRACE_WORK),$(R12_RTL),$(R12_SOURCE)/tb,candidate)
	$(call trace_compare,$(TRACE_WORK),same)

# ============================================================================
# A memory gate opened a cycle late must show at the ports
# ============================================================================

check-trace-1.2-fault: $(R11_SOURCE)/patched $(R12_SOURCE)/patched $(TRACE_PROBE) $(TRACE_BENCH) $(TRACE_SCRIPT) $(TRACE_FAULT)
	$(call trace_setup,$(TRACE_WORK)_fault)
	mkdir -p $(FAULT_SOURCE)
	cp -r $(R12_SOURCE)/rtl $(FAULT_SOURCE)/
	patch -d $(FAULT_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(TRACE_FAULT)
	$(call trace_lists,$(TRACE_WORK)_fault,$(R11_RTL),$(R11_SOURCE)/tb,reference)
	$(call trace_lists,$(TRACE_WORK)_fault,$(FAULT_RTL),$(R12_SOURCE)/tb,candidate)
	$(call trace_compare,$(TRACE_WORK)_fault,different)
