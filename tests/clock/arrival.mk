# ----------------------------------------------------------------------------
# arrival.mk : port register clocks and views against the last release
# ----------------------------------------------------------------------------

ARRIVAL_CORNERS   := ss ff
ARRIVAL_TOLERANCE := 10
VIEW_TOLERANCE    := 10
ARRIVAL_INPUTS    := tests/clock/port_arrival.tcl $(FUNC_SDC)
ARRIVAL           := $(CHECKS)/arrival
R11_ARRIVAL       := $(R11)/checks/arrival
R12_ARRIVAL       := $(R12)/checks/arrival

.PHONY: arrival arrival-1.3 arrival-1.4 check-arrival-1.1 check-arrival-1.2 compare-views-1.2 compare-lef-1.2

# ============================================================================
# Clock arrival at the port registers
# ============================================================================

# The routed netlist is timed with the SPEF of its final folder at both
# corners, because the kit's extraction rules have one corner only.
# $(1) final folder, $(2) corner, $(3) report
define report_arrival
	mkdir -p $(dir $(3))
	rm -f $(3)
	ARRIVAL_CORNER=$(2) ARRIVAL_LIB_FILES="$(call corner_lib_files,$(2))" \
	ARRIVAL_NETLIST=$(1)/$(DESIGN).v ARRIVAL_SPEF=$(1)/$(DESIGN).spef \
	ARRIVAL_SDC=$(FUNC_SDC) ARRIVAL_REPORT=$(3) \
	    $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit tests/clock/port_arrival.tcl \
	    > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
	grep '^port arrival' $(3:.txt=.log)
endef

# Each release reports on its own build. The netlist and SPEF have no rule
# of their own, so a missing layout stops the check and never starts the flow.
arrival: $(foreach corner,$(ARRIVAL_CORNERS),$(ARRIVAL)/arrival_$(corner).txt)

$(ARRIVAL)/arrival_%.txt: $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef $(ARRIVAL_INPUTS)
	$(call report_arrival,$(FINAL),$*,$@)

$(R11_ARRIVAL)/arrival_%.txt: $(R11_FINAL)/$(DESIGN).v $(R11_FINAL)/$(DESIGN).spef $(ARRIVAL_INPUTS)
	$(call report_arrival,$(R11_FINAL),$*,$@)

# $(1) base folder, $(2) new folder
define compare_arrival
	status=0; \
	for corner in $(ARRIVAL_CORNERS); do \
	    echo "== $$corner"; \
	    python3 tests/clock/compare_arrival.py $(1)/arrival_$$corner.txt $(2)/arrival_$$corner.txt \
	        $(ARRIVAL_TOLERANCE) || status=1; \
	done; \
	exit $$status
endef

# 1.1 shares the clock tree of 1.0, so the two agree within a picosecond.
check-arrival-1.1: $(foreach corner,$(ARRIVAL_CORNERS),$(ARRIVAL)/arrival_$(corner).txt \
                       $(R11_ARRIVAL)/arrival_$(corner).txt) tests/clock/compare_arrival.py
	$(call compare_arrival,$(ARRIVAL),$(R11_ARRIVAL))

# 1.2 reports through its own build, with the libraries of its flow settings
check-arrival-1.2: $(foreach corner,$(ARRIVAL_CORNERS),$(R11_ARRIVAL)/arrival_$(corner).txt) \
                   tests/clock/compare_arrival.py
	+$(R12_MAKE) arrival
	$(call compare_arrival,$(R11_ARRIVAL),$(R12_ARRIVAL))

# 1.3 has no arrival limit against 1.2; its arrivals are reported for the
# integration notes, from its own build.
arrival-1.3:
	+$(R13_MAKE) arrival

# 1.4 has a footprint of its own; its arrivals are reported the same way.
arrival-1.4:
	+$(R14_MAKE) arrival

# ============================================================================
# Hand-off views of 1.2 against 1.1
# ============================================================================

# Every boundary arc within 10 ps at each corner
compare-views-1.2: flow/compare_views.py
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    echo "== $$corner"; \
	    python3 flow/compare_views.py $(R11_HANDOFF)/$(DESIGN)_$$corner.lib \
	        $(R12_HANDOFF)/$(DESIGN)_$$corner.lib $(VIEW_TOLERANCE) || status=1; \
	done; \
	exit $$status

# The abstract unchanged: pins, layers and outline
compare-lef-1.2: flow/compare_lef.py
	python3 flow/compare_lef.py $(R11_HANDOFF)/$(DESIGN).lef $(R12_HANDOFF)/$(DESIGN).lef

# ============================================================================
# Enable paths of the 1.2 clock gates
# ============================================================================

# The memory gates and the register bank gates of 1.2, setup at SS and hold
# at FF, in the functional and the shift mode.
GATE_PATTERNS := *u_macro_gate.u_icg *u_symbol_gate.u_icg *u_thresh_gate.u_icg *u_group_gate.u_icg \
                 *u_power_gate.u_icg *u_queue_gate.u_icg *u_gen_gate.u_icg *u_active_gate.u_icg \
                 *u_next_gate.u_icg *u_tag_gate.u_icg *u_result_gate.u_icg u_ostage.u_entry_gate.u_icg
GATE_PATHS    := $(R12)/checks/gate_paths
GATE_SDC_func  := $(FUNC_SDC)
GATE_SDC_shift := constraints/$(DESIGN)_shift.sdc

# $(1) mode, $(2) corner
define report_gate_paths
	GATE_CORNER=$(2) GATE_MODE=$(1) GATE_PATTERNS='$(GATE_PATTERNS)' \
	GATE_LIB_FILES="$(call corner_lib_files,$(2))" \
	GATE_NETLIST=$(R12_FINAL)/$(DESIGN).v GATE_SPEF=$(R12_FINAL)/$(DESIGN).spef \
	GATE_SDC=$(GATE_SDC_$(1)) GATE_REPORT=$(GATE_PATHS)/$(1)_$(2).txt \
	    $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit tests/clock/gate_paths.tcl \
	    > $(GATE_PATHS)/$(1)_$(2).log 2>&1 || { tail -20 $(GATE_PATHS)/$(1)_$(2).log; exit 1; }
	grep '^gate paths' $(GATE_PATHS)/$(1)_$(2).log

endef

.PHONY: report-gate-paths-1.2

report-gate-paths-1.2: tests/clock/gate_paths.tcl
	mkdir -p $(GATE_PATHS)
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call report_gate_paths,$(mode),$(corner))))
