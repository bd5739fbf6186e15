# ----------------------------------------------------------------------------
# tests.mk : checks run on the built design
# ----------------------------------------------------------------------------

include tools/check.mk

CHECKS         := $(BUILD)/checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED_NETLIST := $(BUILD)/place.v

.PHONY: ci check-function check-place check-equivalence check-early check-floorplan check-scan

# ============================================================================
# Continuous integration
# ============================================================================

# Every step runs, even after a failure, and the table at the end gives each
# result and time.
CI_STEPS := check-function check-pilot-port check-place check-equivalence check-early check-floorplan check-scan check-reset

ci:
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/ci.txt
	@status=0; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); status=1; fi; \
	    printf '%-18s %-4s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/ci.txt; \
	done; \
	echo "==== summary"; \
	cat $(CHECKS)/ci.txt; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# ============================================================================
# Testbench on the RTL
# ============================================================================

# MUTANTS=1 adds the mutant check to the testbench run. Coverage is checked
# from RTL freeze on.
MUTANTS         ?= 1
FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

check-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CHECKS)/function

# ============================================================================
# Flow through placement
# ============================================================================

check-place: place
	CHECK_SDC=$(CURDIR)/$(FUNC_SDC) $(call run_layout_script,tests/place/check_place.tcl,3_check)

# ============================================================================
# Placed netlist against the RTL
# ============================================================================

$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	$(FLOW_MAKE) $(notdir $<).v
	mv $<.v $@

check-equivalence: $(PLACED_NETLIST)
	$(call prove_equivalence,$(CHECKS)/equivalence,$(DESIGN),$(RTL_FILES),$(PLACED_NETLIST),scan_out,$(BUILD)/synth/stages)

# ============================================================================
# Constraints and taps before routing
# ============================================================================

check-early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(THREADS) --out $(CHECKS)/early

# ============================================================================
# Floorplan, scan chains and scan shift
# ============================================================================

check-floorplan: $(BUILD)/place.def
	tests/floorplan/run_check.sh $(BUILD)/place.def

check-scan: $(PLACED_NETLIST)
	SCAN_SIM_COMMAND='$(SCAN_SIM_COMMAND)' \
	    python3 tests/scan/run_shift.py $(PLACED_NETLIST) $(RESULTS)/scan_chains.txt $(CHECKS)/scan

# ============================================================================
# Four-state reset
# ============================================================================

include tests/reset/reset.mk

# ============================================================================
# Pilot buffer port check
# ============================================================================

include tests/pilot/pilot.mk

# ============================================================================
# Routed design: clock tree, scan on the final netlist
# ============================================================================

check-clock: finish
	tests/clock/run_check.sh $(FINAL)/$(DESIGN).def

check-scan-final: finish
	SCAN_SIM_COMMAND='$(SCAN_SIM_COMMAND)' \
	    python3 tests/scan/run_shift.py $(FINAL)/$(DESIGN).v $(RESULTS)/scan_chains_final.txt $(CHECKS)/scan_final

# ============================================================================
# Whole sign-off from a clean checkout
# ============================================================================

# The sign-off command first, then every own script; all run, and the
# target fails if any of them failed.
SIGNOFF_STEPS := check-feeds signoff-run check-clock check-scan-final check-floorplan check-reset \
                 check-abutment check-pair check-equivalence

# The faults of the own checks damage the placed DEF and netlist and the
# views, so those are built before the run. SIGNOFF_FLAGS takes --record
# for a closing run and --release for a release.
SIGNOFF_FLAGS ?=

signoff-run: finish views $(BUILD)/place.def $(PLACED_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(CHECKS)/signoff

signoff: finish views
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/signoff.txt
	@status=0; passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); status=1; fi; \
	    printf '%-18s %-4s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/signoff.txt; \
	done; \
	echo "==== summary"; \
	cat $(CHECKS)/signoff.txt; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

.PHONY: check-clock check-scan-final signoff-run signoff

# ============================================================================
# README picture
# ============================================================================

doc/layout.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	LAYOUT_WIDTH=420 $(call draw_layout,flow/picture.tcl,$<,$(BUILD)/layout.png)
	cp $(BUILD)/layout.png $@
