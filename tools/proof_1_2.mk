# ----------------------------------------------------------------------------
# proof_1_2.mk : equivalence of the 1.2 RTL with the 1.1 RTL
# ----------------------------------------------------------------------------

PROOF_12         ?= $(R12)/checks/proof
PROOF_12_THREADS ?= 4
PROOF_12_JOB     := tools/proof_1_2.yaml
PROOF_12_MACROS  := fakeram7_128x64 fakeram_256x64 fakeram7_256x32
PROOF_12_PORTS   := tests/proof/macro_enables.py
PROOF_12_SYNTH   := $(FUNC_SDC) tools/synth.tcl tools/proof_1_2.mk

.PHONY: check-proof-1.2 check-proof-1.2-fault

# ============================================================================
# Synthesis of both releases
# ============================================================================

# eqcheck takes a clock gate as an enable only between two gatesyn netlists,
# so both releases are synthesized by tools/synth.tcl. Its thread count is
# capped here, which gives the same netlist byte for byte.
# $(1) netlist folder, $(2) sources
define synthesize_for_proof
	rm -rf $(1)
	mkdir -p $(1)
	$(SYNTHESIS_TOOL) -e 'set argv [list $(1) $(FUNC_SDC) $(2)]' \
	    'rename set_thread_count set_thread_count_script' \
	    'proc set_thread_count {count} {set_thread_count_script $(PROOF_12_THREADS)}' \
	    'source tools/synth.tcl' > $(1)/synthesis.log 2>&1 \
	    || { tail -20 $(1)/synthesis.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(1)/synthesis.log
endef

$(PROOF_12)/synth_1_1/$(DESIGN).v: $(R11_SOURCE)/patched $(PROOF_12_SYNTH)
	$(call synthesize_for_proof,$(@D),$(R11_RTL))

$(PROOF_12)/synth_1_2/$(DESIGN).v: $(R12_SOURCE)/patched $(PROOF_12_SYNTH)
	$(call synthesize_for_proof,$(@D),$(R12_RTL))

# ============================================================================
# 1.2 netlist against 1.1 netlist
# ============================================================================

# The memory macros are boxes, and eqcheck compares their clock pins as
# signals, so a gate before a macro cannot stand for its enable. Each macro
# gate is therefore removed from the candidate and its enable compared, as a
# port, with the ce_in of the golden's free-running macro.
# $(1) work folder, $(2) candidate netlist
define prove_against_1_1
	rm -rf $(1)
	mkdir -p $(1)/inputs
	python3 $(PROOF_12_PORTS) golden $(DESIGN) $(PROOF_12)/synth_1_1/$(DESIGN).v $(1)/inputs/golden.v $(PROOF_12_MACROS)
	python3 $(PROOF_12_PORTS) candidate $(DESIGN) $(2) $(1)/inputs/candidate.v $(PROOF_12_MACROS)
	sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@THREADS@|$(PROOF_12_THREADS)|" \
	    -e "s|@LIBERTY_FILES@|$(EQUIVALENCE_LIB_LIST)|" $(PROOF_12_JOB) > $(1)/job.yaml
	cd "$$(cd $(1) && pwd -P)" && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	grep -h 'Verdict' $(1)/run.log || tail -20 $(1)/run.log
endef

# Each netlist is first proved against its own RTL by the job of the flow
# (tools/equivalence.yaml), so that the chain reaches both RTL sources.
check-proof-1.2: THREADS := $(PROOF_12_THREADS)
check-proof-1.2: $(PROOF_12)/synth_1_1/$(DESIGN).v $(PROOF_12)/synth_1_2/$(DESIGN).v $(PROOF_12_JOB) $(PROOF_12_PORTS)
	$(call prove_equivalence,$(PROOF_12)/rtl_1_1,$(DESIGN),$(R11_RTL),$(PROOF_12)/synth_1_1/$(DESIGN).v,scan_out,$(PROOF_12)/synth_1_1/stages)
	$(call prove_equivalence,$(PROOF_12)/rtl_1_2,$(DESIGN),$(R12_RTL),$(PROOF_12)/synth_1_2/$(DESIGN).v,scan_out,$(PROOF_12)/synth_1_2/stages)
	$(call prove_against_1_1,$(PROOF_12)/release,$(PROOF_12)/synth_1_2/$(DESIGN).v)
	@status=$$(cat $(PROOF_12)/release/exit_status); \
	if [ "$$status" = 0 ]; then echo "check-proof-1.2: pass, all three proofs gave exit 0"; \
	else echo "check-proof-1.2: FAIL, eqcheck exit $$status (only 0 passes)"; exit 1; fi

# ============================================================================
# Faults: a gate enable unlike the load condition
# ============================================================================

# A fault whose difference reaches a port or macro pin within a few cycles
# must give exit 1. Behind the new upper gates eqcheck names the gate but
# finds no trace from power-up, and ends with exit 2, which check-proof-1.2
# fails as well. A pass, or a refused or broken run (exit 3 to 5), fails
# this check.
PROOF_12_FAULTS      := tests/proof/late_gate.patch tests/proof/early_llr_gate.patch
PROOF_12_DEEP_FAULTS := tests/proof/dropped_term.patch

# $(1) fault patch, $(2) exits that count as found
define prove_fault
	rm -rf $(PROOF_12)/$(basename $(notdir $(1)))
	mkdir -p $(PROOF_12)/$(basename $(notdir $(1)))/source
	cp -r $(R12_SOURCE)/rtl $(PROOF_12)/$(basename $(notdir $(1)))/source/
	patch -d $(PROOF_12)/$(basename $(notdir $(1)))/source -p1 --forward --no-backup-if-mismatch --reject-file=- < $(1)
	$(call synthesize_for_proof,$(PROOF_12)/$(basename $(notdir $(1)))/synth,$(patsubst $(R12_SOURCE)/%,$(PROOF_12)/$(basename $(notdir $(1)))/source/%,$(R12_RTL)))
	$(call prove_against_1_1,$(PROOF_12)/$(basename $(notdir $(1)))/proof,$(PROOF_12)/$(basename $(notdir $(1)))/synth/$(DESIGN).v)
	@status=$$(cat $(PROOF_12)/$(basename $(notdir $(1)))/proof/exit_status); \
	case " $(2) " in *" $$status "*) echo "check-proof-1.2-fault: $(notdir $(1)) found, eqcheck exit $$status";; \
	*) echo "check-proof-1.2-fault: FAIL, $(notdir $(1)) gave eqcheck exit $$status, not $(2)"; exit 1;; esac

endef

check-proof-1.2-fault: $(PROOF_12)/synth_1_1/$(DESIGN).v $(R12_SOURCE)/patched $(PROOF_12_FAULTS) $(PROOF_12_DEEP_FAULTS) \
                       $(PROOF_12_JOB) $(PROOF_12_PORTS)
	$(foreach fault,$(PROOF_12_FAULTS),$(call prove_fault,$(fault),1))
	$(foreach fault,$(PROOF_12_DEEP_FAULTS),$(call prove_fault,$(fault),1 2))
