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
CI_STEPS := check-tables check-bench check-bench-1.1 check-bench-1.2 check-bench-1.3 \
            check-function-1.4 check-pilot-port-1.4 check-place-1.4 check-equivalence-1.4 check-early-1.4 \
            check-floorplan-1.4 check-scan-1.4 check-reset-1.4

ci:
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/ci.txt
	@status=0; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); status=1; fi; \
	    printf '%-20s %-4s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/ci.txt; \
	done; \
	echo "==== summary"; \
	cat $(CHECKS)/ci.txt; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# ============================================================================
# Tables of the README and documents
# ============================================================================

.PHONY: check-tables
check-tables: tests/docs/check_tables.py
	python3 tests/docs/check_tables.py README.md $(wildcard doc/*.rst runs/*.rst)

# ============================================================================
# Testbench on the RTL
# ============================================================================

# MUTANTS=1 adds the mutant check to the testbench run. Coverage is checked
# from RTL freeze on.
MUTANTS         ?= 1
FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

check-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CHECKS)/function

# The testbench alone, for the releases that CI no longer builds
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CHECKS)/bench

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

# A release with an outline of its own names its targets in FLOORPLAN_TARGETS.
FLOORPLAN_TARGETS ?=

check-floorplan: $(BUILD)/place.def
	CHECK_TARGETS=$(FLOORPLAN_TARGETS) tests/floorplan/run_check.sh $(BUILD)/place.def $(LAYOUT_CONFIG)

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
                 check-abutment check-pair check-equivalence \
                 check-feeds-1.1 signoff-run-1.1 check-clock-1.1 check-scan-1.1 check-reset-1.1 \
                 check-abutment-1.1 check-pair-1.1 check-rebuilt \
                 check-feeds-1.2 signoff-run-1.2 check-clock-1.2 check-scan-final-1.2 check-floorplan-1.2 \
                 check-reset-1.2 check-abutment-1.2 check-pair-1.2 check-equivalence-1.2 \
                 check-trace-1.2 check-trace-1.2-fault check-proof-1.2 check-proof-1.2-fault \
                 check-arrival-1.2 compare-views-1.2 compare-lef-1.2 \
                 check-feeds-1.3 signoff-run-1.3 check-clock-1.3 check-scan-final-1.3 check-floorplan-1.3 \
                 check-reset-1.3 check-abutment-1.3 check-pair-1.3 check-equivalence-1.3 \
                 check-trace-1.3 check-trace-1.3-fault check-survivors-1.3 compare-lef-1.3 \
                 path-classes-1.2 path-classes-1.3 hold-classes-1.3 power-table-1.3 \
                 check-feeds-1.4 signoff-run-1.4 check-clock-1.4 check-scan-final-1.4 check-floorplan-1.4 \
                 check-reset-1.4 check-abutment-1.4 check-pair-1.4 check-equivalence-1.4 \
                 path-classes-1.4 hold-classes-1.4 power-table-1.4 area-origin-1.4 check-tables

# The faults of the own checks damage the placed DEF and netlist and the
# views, so those are built before the run. SIGNOFF_FLAGS takes --record
# for a closing run and --release for a release.
SIGNOFF_FLAGS     ?=
SIGNOFF_FLAGS_1_1 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1_2 ?= $(SIGNOFF_FLAGS)

signoff-run: finish views $(BUILD)/place.def $(PLACED_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(CHECKS)/signoff

# The releases are built side by side, three flows of RELEASE_THREADS
# threads each, 1.1 after 1.0 in one of them. Each flow runs serially in
# its own build folder.
RELEASE_THREADS ?= 5

.PHONY: releases release-1.0 release-1.2 release-1.3 release-1.4

releases: release-1.0 release-1.2 release-1.3 release-1.4

release-1.0:
	$(MAKE) --no-print-directory -j1 THREADS=$(RELEASE_THREADS) finish views finish-1.1 views-1.1 \
	    $(BUILD)/place.def $(PLACED_NETLIST)

release-1.2: $(R12_SOURCE)/patched
	+$(R12_MAKE) -j1 THREADS=$(RELEASE_THREADS) finish views place $(R12)/place.v

release-1.3: $(R13_SOURCE)/patched
	+$(R13_MAKE) -j1 THREADS=$(RELEASE_THREADS) finish views place $(R13)/place.v

release-1.4: $(R12_SOURCE)/patched
	+$(R14_MAKE) -j1 THREADS=$(RELEASE_THREADS) finish views place $(R14)/place.v

signoff:
	$(MAKE) --no-print-directory -j4 releases
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/signoff.txt
	@status=0; passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); status=1; fi; \
	    printf '%-20s %-4s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/signoff.txt; \
	done; \
	echo "==== summary"; \
	cat $(CHECKS)/signoff.txt; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# The release of 1.4 alone: the five layouts side by side, 1.0 to 1.3
# rebuilt byte for byte, the sign-off command on 1.4 and its own checks.
SIGNOFF_STEPS_1_4 := check-rebuilt check-feeds-1.4 signoff-run-1.4 check-clock-1.4 check-scan-final-1.4 \
                     check-floorplan-1.4 check-reset-1.4 check-abutment-1.4 check-pair-1.4 check-equivalence-1.4 \
                     path-classes-1.4 hold-classes-1.4 power-table-1.4 area-origin-1.4 check-tables

signoff-1.4:
	$(MAKE) --no-print-directory -j4 releases
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/signoff_1_4.txt
	@status=0; passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS_1_4); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); status=1; fi; \
	    printf '%-20s %-4s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/signoff_1_4.txt; \
	done; \
	echo "==== summary"; \
	cat $(CHECKS)/signoff_1_4.txt; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

.PHONY: check-clock check-scan-final signoff-run signoff signoff-1.4

# ============================================================================
# Release 1.1: its testbench, sign-off and own checks
# ============================================================================

R11_CHECKS := $(R11)/checks
R11_PAIR   := $(R11)/pair

.PHONY: check-function-1.1 signoff-run-1.1 check-feeds-1.1 check-clock-1.1 check-scan-1.1 \
        check-reset-1.1 check-abutment-1.1 check-pair-1.1

check-function-1.1: $(R11_SOURCE)/patched
	signoff run $(R11_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(R11_CHECKS)/function

check-bench-1.1: $(R11_SOURCE)/patched
	signoff run $(R11_CONFIG) --only lock,design,bench -j $(THREADS) --out $(R11_CHECKS)/bench

# The frozen check compares the 1.1 layout with the final layout of 1.0.
signoff-run-1.1: finish-1.1 views-1.1 $(R11_SYNTH) finish
	signoff run $(R11_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS_1_1) --out $(R11_CHECKS)/signoff

check-feeds-1.1: finish-1.1 flow/m8_feeds.py
	mkdir -p $(R11)/feeds
	python3 flow/m8_feeds.py $(R11_FINAL)/$(DESIGN).def $(R11)/feeds/$(DESIGN).feeds.toml
	cmp $(R11)/feeds/$(DESIGN).feeds.toml $(FEEDS) \
	    || { echo "check-feeds-1.1: $(FEEDS) does not match the routed grid of 1.1"; exit 1; }
	@echo "check-feeds-1.1: $(FEEDS) matches the routed grid of 1.1"

check-clock-1.1: finish-1.1
	tests/clock/run_check.sh $(R11_FINAL)/$(DESIGN).def

# The chain file of 1.1 comes from the ECO stage, which walks the chains of
# the edited netlist.
check-scan-1.1: finish-1.1
	SCAN_SIM_COMMAND='$(SCAN_SIM_COMMAND)' \
	    python3 tests/scan/run_shift.py $(R11_FINAL)/$(DESIGN).v $(R11_FINAL)/scan_chains.txt $(R11_CHECKS)/scan_final

check-reset-1.1: $(R11_SOURCE)/patched
	$(MAKE) --no-print-directory check-reset CHECKS=$(R11_CHECKS) RESET_RTL="$(R11_RTL)"

check-abutment-1.1: $(R11_HANDOFF)/$(DESIGN).lef tests/pair/check_abutment.py tests/pair/place_pair.tcl
	python3 tests/pair/check_abutment.py $<
	$(call place_pair,$<,$(R11_PAIR)/itria_pair.def)

$(R11_PAIR)/itria_pair.spef: $(R11_FINAL)/$(DESIGN).def tests/pair/itria_pair.v tests/pair/join_spef.py
	mkdir -p $(R11_PAIR)
	python3 tests/pair/join_spef.py tests/pair/itria_pair.v $(R11_FINAL)/$(DESIGN).spef $@

$(R11_PAIR)/flat_%.txt: $(R11_PAIR)/itria_pair.spef $(PAIR_INPUTS)
	$(call time_pair,flat,$*,$@,PAIR_NETLIST=$(R11_FINAL)/$(DESIGN).v PAIR_SPEF=$<)

$(R11_PAIR)/model_%.txt: $(R11_HANDOFF)/$(DESIGN)_%.lib $(R11_PAIR)/flat_%.txt $(PAIR_INPUTS)
	$(call time_pair,model,$*,$@,PAIR_MODEL=$< PAIR_REFERENCE=$(R11_PAIR)/flat_$*.txt)

check-pair-1.1: $(foreach corner,$(VIEW_CORNERS),$(R11_PAIR)/flat_$(corner).txt $(R11_PAIR)/model_$(corner).txt) \
                tests/pair/compare_boundary.py
	python3 tests/pair/compare_boundary.py $(R11_PAIR) $(VIEW_CORNERS)

# Worst setup at SS and hold at FF in each mode through the spares that the
# edits took and into the register pins whose nets they changed, timed on
# the sign-off parasitics of the 1.1 layout.
R11_ECO_CELLS  = $(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $(R11_EDITS) | sort -u)
R11_ENDPOINTS := spare_04_flop_0/D spare_04_flop_0/SI u_solver.written\[0\]$$_DFF_P_/SI \
                 u_seq.ack_rdata\[1\]$$_DFFE_PP_/D u_seq.ack_error$$_DFFE_PP_/D
R11_PATH_RUNS := func_ss_setup func_ff_hold shift_ss_setup shift_ff_hold

.PHONY: report-eco-paths-1.1

report-eco-paths-1.1: $(foreach run,$(R11_PATH_RUNS),$(R11)/eco_paths/$(run).rpt)

$(R11)/eco_paths/%.rpt: $(R11_FINAL)/$(DESIGN).def flow/report_eco_paths.tcl
	mkdir -p $(dir $@)
	test -s $(R11_CHECKS)/signoff/parasitics/$(call upper,$(word 2,$(subst _, ,$*))).spef \
	    || { echo "report-eco-paths-1.1: run make signoff-run-1.1 first"; exit 1; }
	ECO_NETLIST=$(R11_FINAL)/$(DESIGN).v \
	ECO_SPEF=$(R11_CHECKS)/signoff/parasitics/$(call upper,$(word 2,$(subst _, ,$*))).spef \
	ECO_SDC=constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc \
	ECO_LIB_FILES="$(call corner_lib_files,$(word 2,$(subst _, ,$*)))" \
	ECO_CELLS="$(R11_ECO_CELLS)" ECO_ENDPOINTS='$(R11_ENDPOINTS)' \
	ECO_CHECK=$(word 3,$(subst _, ,$*)) ECO_PATHS=$@ \
	    $(TIMING_TOOL) -no_init -no_splash -exit flow/report_eco_paths.tcl > $(@:.rpt=.log) 2>&1 \
	    || { tail -20 $(@:.rpt=.log); exit 1; }
	grep '^eco paths' $(@:.rpt=.log)

upper = $(shell echo $(1) | tr a-z A-Z)

# ============================================================================
# README picture
# ============================================================================

doc/layout.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	LAYOUT_WIDTH=420 $(call draw_layout,flow/picture.tcl,$<,$(BUILD)/layout.png)
	cp $(BUILD)/layout.png $@

# ============================================================================
# Release 1.2: port traces against 1.1
# ============================================================================

include tests/trace/trace.mk

# ============================================================================
# Release 1.2: clock arrival at the port registers and views against 1.1
# ============================================================================

include tests/clock/arrival.mk

# ============================================================================
# Release 1.2: proof of the 1.2 RTL against the 1.1 RTL
# ============================================================================

include tools/proof_1_2.mk

# ============================================================================
# Power by unit and class, and the idle figure
# ============================================================================

# The tables read the instance table of a sign-off power check, so the
# whole-run tables need signoff-run-1.1 or signoff-run-1.2 first. The idle
# runs are the power check alone, on the window of the configuration.
IDLE_CONFIG := signoff/$(DESIGN)_idle.toml
R12_CHECKS  := $(R12)/checks

.PHONY: power-table-1.1 power-table-1.2 power-table-1.3 power-idle-1.1 power-idle-1.2

# $(1) power check folder, $(2) routed netlist, $(3) output
define power_table
	python3 flow/power_table.py $(1)/power/instances.tsv $(2) $(3) $(1)/report.json
endef

power-table-1.1: flow/power_table.py
	$(call power_table,$(R11_CHECKS)/signoff,$(R11_FINAL)/$(DESIGN).v,$(R11_CHECKS)/power_table.rst)

power-table-1.2: flow/power_table.py
	$(call power_table,$(R12_CHECKS)/signoff,$(R12_FINAL)/$(DESIGN).v,$(R12_CHECKS)/power_table.rst)

power-table-1.3: flow/power_table.py
	$(call power_table,$(R13)/checks/signoff,$(R13_FINAL)/$(DESIGN).v,$(R13)/checks/power_table.rst)

# $(1) release folder under build, $(2) design json, $(3) output folder
define power_idle
	signoff run $(IDLE_CONFIG) -D design=$(2) -D layout=build/$(1)/final -D synth=build/$(1)/synth/$(DESIGN).v \
	    --only power -j $(THREADS) --out $(3)
	$(call power_table,$(3),build/$(1)/final/$(DESIGN).v,$(3)/power_table.rst)
endef

power-idle-1.1: finish-1.1 $(R11_SOURCE)/patched flow/power_table.py
	$(call power_idle,$(DESIGN)_1_1,eco/1.1/design.json,$(R11_CHECKS)/idle)

power-idle-1.2: finish-1.2 $(R12_SOURCE)/patched flow/power_table.py
	$(call power_idle,$(DESIGN)_1_2,revision/1.2/design.json,$(R12_CHECKS)/idle)

# ============================================================================
# Release 1.2: the checks of 1.0 on the 1.2 build
# ============================================================================

# Each check of 1.0 runs in a make of its own on the 1.2 build folder, RTL,
# layout settings, views and sign-off configuration.
R12_CHECK_TARGETS := check-bench check-function check-pilot-port check-place check-equivalence check-early \
                     check-floorplan check-scan check-reset check-clock check-scan-final check-feeds \
                     check-abutment check-pair signoff-run

.PHONY: $(addsuffix -1.2,$(R12_CHECK_TARGETS))

$(addsuffix -1.2,$(R12_CHECK_TARGETS)): $(R12_SOURCE)/patched
	+$(R12_MAKE) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS_1_2) $(@:-1.2=)

# ============================================================================
# Release 1.3: the checks of 1.0 on the 1.3 build
# ============================================================================

R13_CHECKS        := $(R13)/checks
R13_CHECK_TARGETS := $(R12_CHECK_TARGETS)
SIGNOFF_FLAGS_1_3 ?= $(SIGNOFF_FLAGS)

.PHONY: $(addsuffix -1.3,$(R13_CHECK_TARGETS))

$(addsuffix -1.3,$(R13_CHECK_TARGETS)): $(R13_SOURCE)/patched
	+$(R13_MAKE) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS_1_3) $(@:-1.3=)

# ============================================================================
# Release 1.3: transfer traces against 1.2, tests of the mutant survivors
# ============================================================================

include tests/trace/trace_1_3.mk
include tests/survivors/survivors.mk

# ============================================================================
# Release 1.3: abstract against 1.2, paths and hold buffers by class
# ============================================================================

R13_CLASSES  := $(R13_CHECKS)/classes
CLASS_SLACK  ?= 40
CLASS_INPUTS := flow/report_classes.tcl flow/path_classes.py

.PHONY: compare-lef-1.3 path-classes-1.2 path-classes-1.3 hold-classes-1.3

# Pins, layers and outline as in 1.2
compare-lef-1.3: flow/compare_lef.py
	python3 flow/compare_lef.py $(R12_HANDOFF)/$(DESIGN).lef $(R13_HANDOFF)/$(DESIGN).lef

# Endpoints under CLASS_SLACK ps, worst path each, grouped by class.
# $(1) final folder, $(2) sign-off folder, $(3) mode, $(4) corner, $(5) max or min, $(6) report
define path_classes
	mkdir -p $(dir $(6))
	test -s $(2)/parasitics/$(call upper,$(4)).spef \
	    || { echo "path classes: $(2)/parasitics/$(call upper,$(4)).spef is missing; run the sign-off first"; exit 1; }
	CLASS_LIB_FILES="$(call corner_lib_files,$(4))" CLASS_NETLIST=$(1)/$(DESIGN).v \
	CLASS_SPEF=$(2)/parasitics/$(call upper,$(4)).spef CLASS_SDC=$(or $(7),constraints/$(DESIGN)_1_3_$(3).sdc) \
	CLASS_CHECK=$(5) CLASS_SLACK_PS=$(CLASS_SLACK) CLASS_REPORT=$(6) \
	    $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/report_classes.tcl \
	    > $(6:.tsv=.log) 2>&1 || { tail -20 $(6:.tsv=.log); exit 1; }
	grep '^path classes' $(6:.tsv=.log)
	python3 flow/path_classes.py $(6) > $(6:.tsv=.txt)
	head -20 $(6:.tsv=.txt)

endef

# The routed 1.2 block under the 1.3 constraints, setup at SS in both modes
path-classes-1.2: $(CLASS_INPUTS)
	$(foreach mode,func shift,$(call path_classes,$(R12_FINAL),$(R12_CHECKS)/signoff,$(mode),ss,max,$(R13_CLASSES)/r12_$(mode)_ss_max.tsv))

# The routed 1.3 block, setup at SS and hold at FF in both modes
path-classes-1.3: $(CLASS_INPUTS)
	$(foreach mode,func shift,$(call path_classes,$(R13_FINAL),$(R13_CHECKS)/signoff,$(mode),ss,max,$(R13_CLASSES)/$(mode)_ss_max.tsv))
	$(foreach mode,func shift,$(call path_classes,$(R13_FINAL),$(R13_CHECKS)/signoff,$(mode),ff,min,$(R13_CLASSES)/$(mode)_ff_min.tsv))

# Hold buffers after the tree and in the final netlist
hold-classes-1.3: flow/hold_classes.py
	+$(R13_MAKE) $(R13_CLASSES)/cts.v
	python3 flow/hold_classes.py $(R13_CLASSES)/cts.v $(R13_FINAL)/$(DESIGN).v

$(R13_CLASSES)/cts.v: $(RESULTS)/4_cts.odb
	mkdir -p $(dir $@)
	$(FLOW_MAKE) $(notdir $<).v
	mv $<.v $@

# ============================================================================
# Releases 1.0 and 1.1 rebuilt unchanged
# ============================================================================

# The final DEF, netlist and SPEF of 1.0, 1.1 and 1.2 and the chain list of
# 1.1 must come out byte for byte as in their release runs, and the views
# as committed. make rebuilt-hashes writes the list from a build that did.
REBUILT_LIST  := tests/rebuilt/releases.sha256
REBUILT_FILES := $(patsubst $(CURDIR)/%,%,$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef \
                 $(R11_FINAL)/$(DESIGN).def $(R11_FINAL)/$(DESIGN).v $(R11_FINAL)/$(DESIGN).spef \
                 $(R11_FINAL)/scan_chains.txt \
                 $(R12_FINAL)/$(DESIGN).def $(R12_FINAL)/$(DESIGN).v $(R12_FINAL)/$(DESIGN).spef \
                 $(R13_FINAL)/$(DESIGN).def $(R13_FINAL)/$(DESIGN).v $(R13_FINAL)/$(DESIGN).spef)

.PHONY: check-rebuilt rebuilt-hashes

rebuilt-hashes:
	echo "# written by make rebuilt-hashes from the build of a release run" > $(REBUILT_LIST)
	sha256sum $(REBUILT_FILES) >> $(REBUILT_LIST)

check-rebuilt: finish views finish-1.1 views-1.1 finish-1.2 views-1.2 finish-1.3 views-1.3
	sha256sum -c --strict $(REBUILT_LIST)
	for file in $(VIEW_FILES); do \
	    cmp $(VIEWS)/$$file $(HANDOFF)/$$file && cmp $(R11_VIEWS)/$$file $(R11_HANDOFF)/$$file \
	        && cmp $(R12)/views/$$file $(R12_HANDOFF)/$$file && cmp $(R13)/views/$$file $(R13_HANDOFF)/$$file || exit 1; \
	done
	@echo "check-rebuilt: 1.0 to 1.3 rebuilt byte for byte"

# ============================================================================
# Release 1.4: the checks of 1.0 on the 1.4 build
# ============================================================================

R14_CHECKS        := $(R14)/checks
R14_CHECK_TARGETS := $(R12_CHECK_TARGETS)
SIGNOFF_FLAGS_1_4 ?= $(SIGNOFF_FLAGS)

.PHONY: $(addsuffix -1.4,$(R14_CHECK_TARGETS))

$(addsuffix -1.4,$(R14_CHECK_TARGETS)): $(R12_SOURCE)/patched
	+$(R14_MAKE) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS_1_4) FLOORPLAN_TARGETS=tests/floorplan/targets_1_4.tcl $(@:-1.4=)

# ============================================================================
# Release 1.4: paths, hold cells, power and area by class
# ============================================================================

R14_CLASSES := $(R14_CHECKS)/classes

.PHONY: path-classes-1.4 hold-classes-1.4 power-table-1.4

# The routed 1.4 block, setup at SS and hold at FF in both modes
path-classes-1.4: $(CLASS_INPUTS)
	$(foreach mode,func shift,$(call path_classes,$(R14_FINAL),$(R14_CHECKS)/signoff,$(mode),ss,max,$(R14_CLASSES)/$(mode)_ss_max.tsv,constraints/$(DESIGN)_$(mode).sdc))
	$(foreach mode,func shift,$(call path_classes,$(R14_FINAL),$(R14_CHECKS)/signoff,$(mode),ff,min,$(R14_CLASSES)/$(mode)_ff_min.tsv,constraints/$(DESIGN)_$(mode).sdc))

# Hold buffers after the tree and in the final netlist
hold-classes-1.4: flow/hold_classes.py
	+$(R14_MAKE) $(R14_CLASSES)/cts.v R13_CLASSES=$(R14_CLASSES)
	python3 flow/hold_classes.py $(R14_CLASSES)/cts.v $(R14_FINAL)/$(DESIGN).v

power-table-1.4: flow/power_table.py
	$(call power_table,$(R14_CHECKS)/signoff,$(R14_FINAL)/$(DESIGN).v,$(R14_CHECKS)/power_table.rst)

# Cell area by origin, 1.4 against 1.2 and 1.2 against 1.3
.PHONY: area-origin-1.4 area-origin-1.2-1.3

area_origin_inputs = $(1)/final/$(DESIGN).v $(1)/final/$(DESIGN).def $(1)/synth/$(DESIGN).v

area-origin-1.4: flow/area_origin.py flow/hold_classes.py
	mkdir -p $(R14_CHECKS)
	python3 flow/area_origin.py $(call area_origin_inputs,$(R14)) --label 1.4 \
	    --against $(call area_origin_inputs,$(R12)) --against-label 1.2 \
	    --lef $(UNITS_LEFS) --tsv $(R14_CHECKS)/area_origin.tsv

area-origin-1.2-1.3: flow/area_origin.py flow/hold_classes.py
	mkdir -p $(R12_CHECKS)
	python3 flow/area_origin.py $(call area_origin_inputs,$(R12)) --label 1.2 \
	    --against $(call area_origin_inputs,$(R13)) --against-label 1.3 \
	    --lef $(UNITS_LEFS) --tsv $(R12_CHECKS)/area_origin_1_3.tsv
