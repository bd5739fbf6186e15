# ----------------------------------------------------------------------------
# Makefile : itria_ce build from RTL to GDS
# ----------------------------------------------------------------------------

DESIGN    := itria_ce
BUILD     := $(CURDIR)/build/$(DESIGN)
STAMPS    := $(BUILD)/stamps
FLOW_WORK := $(BUILD)/flow
RESULTS    = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(LAYOUT_VARIANT)
REPORTS    = $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(LAYOUT_VARIANT)
FINAL     := $(BUILD)/final

export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk

# ============================================================================
# Inputs by stage
# ============================================================================

# The package comes first; memory models are for simulation only.
RTL_FILES := rtl/itria_pkg.sv \
             $(filter-out rtl/itria_pkg.sv rtl/fakeram%,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  := constraints/itria_ce_func.sdc

SYNTH_NETLIST   := $(BUILD)/synth/$(DESIGN).v
SYNTH_INPUTS    := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) tools/flow.mk flow/config.mk flow/wire_rc.tcl \
                   flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl) \
                   $(filter-out flow/config.mk,$(LAYOUT_CONFIG)) $(FLOORPLAN_HOOKS)
PLACE_INPUTS     = $(STAMPS)/floorplan.sha $(wildcard flow/scan_stitch.tcl) flow/spares.tcl $(PLACE_HOOKS)
CTS_INPUTS       = $(STAMPS)/place.sha flow/cts.tcl flow/scan_order.tcl $(CTS_HOOKS)
ROUTE_INPUTS     = $(STAMPS)/cts.sha flow/route.tcl
FINISH_INPUTS    = $(STAMPS)/route.sha flow/final_rc.tcl flow/final_report.tcl

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns for a real change and not for a new date. Paths are hashed
# relative to the checkout, so that a copy of the tree keeps its build.
define refresh_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(patsubst $(CURDIR)/%,%,$(2)) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(basename $(1))): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route finish clean FORCE
all: place
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call refresh_stamp,$@,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(BUILD)/synth,$(FUNC_SDC),$(RTL_FILES))

# ============================================================================
# Floorplan: outline, pins, macros, fences, taps and power grid
# ============================================================================

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(if $(wildcard flow/scan_swap.tcl),,@echo "floorplan: flow/scan_swap.tcl is missing, flops stay unscanned")
	$(call refresh_stamp,$@,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-floorplan)

# ============================================================================
# Placement
# ============================================================================

place: $(BUILD)/place.def $(BUILD)/place_timing.rpt $(BUILD)/place.png

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(if $(wildcard flow/scan_stitch.tcl),,@echo "place: flow/scan_stitch.tcl is missing, chains stay open")
	$(call refresh_stamp,$@,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(call run_layout,do-place)

$(BUILD)/place.def: $(RESULTS)/3_place.odb
	$(call write_def,$<,$@)

$(BUILD)/place_timing.rpt: $(RESULTS)/3_place.odb flow/report_place.tcl
	$(call run_layout_script,flow/report_place.tcl,3_report)
	cp $(REPORTS)/3_place_timing.rpt $@

$(BUILD)/place.png: $(BUILD)/place.def flow/picture.tcl
	$(call draw_layout,flow/picture.tcl,$<,$@)

# ============================================================================
# Clock tree and post-tree repair
# ============================================================================

cts: $(BUILD)/cts_timing.rpt

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call refresh_stamp,$@,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_*
	$(call run_layout,do-cts)

$(BUILD)/cts_timing.rpt: $(RESULTS)/4_cts.odb
	cp $(REPORTS)/4_cts_repair.rpt $@

# ============================================================================
# Global and detailed routing, fill
# ============================================================================

route: $(BUILD)/route_timing.rpt

$(STAMPS)/route.sha: $(RESULTS)/4_cts.odb FORCE
	$(call refresh_stamp,$@,$(ROUTE_INPUTS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(call run_layout,do-route)

$(BUILD)/route_timing.rpt: $(RESULTS)/5_route.odb
	cp $(REPORTS)/5_grt_timing.rpt $@

# Global routing alone, to judge a layout before detailed routing
.PHONY: grt
grt: $(BUILD)/grt_timing.rpt

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(call run_layout,do-grt)

$(BUILD)/grt_timing.rpt: $(RESULTS)/5_1_grt.odb
	cp $(REPORTS)/5_grt_timing.rpt $@

# Cells and the congestion map at global routing
.PHONY: grt-pictures
grt-pictures: $(BUILD)/grt.png $(BUILD)/grt_congestion.png

$(BUILD)/grt.def: $(RESULTS)/5_1_grt.odb
	$(call write_def,$<,$@)

$(BUILD)/grt.png: $(BUILD)/grt.def flow/picture.tcl
	LAYOUT_CELLS_ONLY=1 LAYOUT_WIDTH=700 $(call draw_layout,flow/picture.tcl,$<,$@)

$(BUILD)/grt_congestion.png: $(BUILD)/grt.def flow/congestion_picture.tcl
	$(call draw_layout,flow/congestion_picture.tcl,$<,$@)

# ============================================================================
# Final report, GDS, netlist and picture
# ============================================================================

finish: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(BUILD)/final_timing.rpt $(BUILD)/final.png

$(STAMPS)/finish.sha: $(RESULTS)/5_route.odb FORCE
	$(call refresh_stamp,$@,$(FINISH_INPUTS))

$(RESULTS)/6_final.def: $(STAMPS)/finish.sha
	rm -f $(RESULTS)/6_*
	$(call run_layout,do-finish)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(call run_layout,do-gds)
	rm -f $(RESULTS)/6_1_merged.gds

# ============================================================================
# ECO on the routed database
# ============================================================================

# The routed layout is extracted by the sign-off command, and the ECO stage
# repairs what fails with those parasitics and applies the netlist edits in
# eco/edits.txt. Its database is a flow variant of its own, from which the
# final report, GDS and views are written.
ROUTED      := $(BUILD)/route
ECO         := $(BUILD)/eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/eco
ECO_EDITS   := eco/edits.txt
ECO_REPAIR_SLEW ?= 0
ECO_SLEW     = $(if $(filter 1,$(ECO_REPAIR_SLEW)),$(ECO)/slew_drivers.txt)
ECO_INPUTS   = $(STAMPS)/finish.sha flow/eco.tcl $(ECO_EDITS) $(if $(ECO_SLEW),flow/slew_drivers.tcl)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.def

# The routed layout and its parasitics stay in build/ by link or in SS and
# FF only, because the faults of the sign-off copy the build.
$(ROUTED)/$(DESIGN).def: $(RESULTS)/6_final.def
	mkdir -p $(ROUTED)
	ln -sf $< $@

$(ROUTED)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	mkdir -p $(ROUTED)
	ln -sf $< $@

$(ECO)/SS.spef: $(ROUTED)/$(DESIGN).def $(ROUTED)/$(DESIGN).gds
	mkdir -p $(ECO)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=$(patsubst $(CURDIR)/%,%,$(ROUTED)) \
	    -j $(THREADS) --out $(ECO)/extraction > $(ECO)/extraction.log 2>&1 \
	    || { tail -20 $(ECO)/extraction.log; exit 1; }
	cp $(ECO)/extraction/parasitics/FF.spef $(ECO)/FF.spef
	cp $(ECO)/extraction/parasitics/SS.spef $(ECO)/SS.spef
	rm -rf $(ECO)/extraction

$(STAMPS)/eco.sha: $(RESULTS)/6_final.def FORCE
	$(call refresh_stamp,$@,$(ECO_INPUTS))

# A release with ECO_REPAIR_SLEW=1 also lists the drivers of nets over the
# slew limit at SS, timed as sign-off times them, and the ECO sizes them up.
$(ECO)/slew_drivers.txt: $(STAMPS)/eco.sha $(ECO)/SS.spef
	SLEW_LIB_FILES="$(call corner_lib_files,ss)" SLEW_NETLIST=$(RESULTS)/6_final.v SLEW_SPEF=$(ECO)/SS.spef \
	SLEW_SDC=$(FUNC_SDC) SLEW_DRIVERS=$@ \
	    $(TIMING_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/slew_drivers.tcl \
	    > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	grep '^slew drivers' $(@:.txt=.log)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.sha $(ECO)/SS.spef $(ECO_SLEW)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	ln -sf $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc
	ECO_SPEF_DIR=$(ECO) ECO_EDITS=$(CURDIR)/$(ECO_EDITS) ECO_REPORT=$(ECO)/eco_changes.rpt ECO_SLEW_DRIVERS=$(ECO_SLEW) \
	    $(call run_final_script,flow/eco.tcl,6_eco)
	cat $(ECO)/eco_changes.rpt | head -3

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call run_final_layout,do-6_report)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(call run_final_layout,do-gds)
	rm -f $(ECO_RESULTS)/6_1_merged.gds

# ============================================================================
# Final views of the layout
# ============================================================================

$(FINAL)/$(DESIGN).def: $(ECO_RESULTS)/6_final.def
	mkdir -p $(FINAL)
	cp $< $@
	cp $(ECO_RESULTS)/6_final.v $(FINAL)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL)/$(DESIGN).sdc
	cp $(ECO_RESULTS)/6_final.spef $(FINAL)/$(DESIGN).spef

$(FINAL)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(FINAL)
	cp $< $@

$(BUILD)/final_timing.rpt: $(ECO_RESULTS)/6_final.def
	cp $(ECO_REPORTS)/6_timing.rpt $@

$(BUILD)/final.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	$(call draw_layout,flow/picture.tcl,$<,$@)

# ============================================================================
# Picture of the units for the README
# ============================================================================

# The picture is committed, and make finish builds the DEF that it is drawn
# from. The DEF is not a prerequisite, so that drawing never starts the flow.
PICTURE_PYTHON := $(or $(PYTHON_EXE),python3)
PLATFORM_LEF   := $(FLOW_HOME)/platforms/asap7/lef
UNITS_PICTURE  := doc/units.png
UNITS_WIDTH    := 800
UNITS_LEFS     := $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(foreach memory,fakeram7_128x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM_LEF)/$(memory).lef)

.PHONY: units-picture

units-picture: flow/units_picture.py
	@test -s $(FINAL)/$(DESIGN).def || { echo "units-picture: $(FINAL)/$(DESIGN).def is missing; run make finish"; exit 1; }
	$(PICTURE_PYTHON) flow/units_picture.py $(FINAL)/$(DESIGN).def $(UNITS_PICTURE) $(UNITS_WIDTH) $(UNITS_LEFS)

# The spares, base cells and nets that the 1.1 edits touch, on the 1.1 layout
.PHONY: eco-picture-1.1
eco-picture-1.1: flow/eco_picture.py flow/units_picture.py
	@test -s $(R11_FINAL)/$(DESIGN).def || { echo "eco-picture-1.1: $(R11_FINAL)/$(DESIGN).def is missing; run make finish-1.1"; exit 1; }
	$(PICTURE_PYTHON) flow/eco_picture.py $(R11_FINAL)/$(DESIGN).def $(R11_EDITS) doc/eco_1_1.png 600 $(UNITS_LEFS)

# ============================================================================
# Feed points of the sign-off IR check
# ============================================================================

# The committed feed points follow the routed grid. check-feeds fails when
# they no longer do, and make feeds writes them again.
FEEDS := signoff/$(DESIGN).feeds.toml

.PHONY: feeds check-feeds

feeds: $(FINAL)/$(DESIGN).def flow/m8_feeds.py
	python3 flow/m8_feeds.py $< $(FEEDS)

check-feeds: $(FINAL)/$(DESIGN).def flow/m8_feeds.py
	mkdir -p $(BUILD)/feeds
	python3 flow/m8_feeds.py $< $(BUILD)/feeds/$(DESIGN).feeds.toml
	cmp $(BUILD)/feeds/$(DESIGN).feeds.toml $(FEEDS) \
	    || { echo "check-feeds: $(FEEDS) does not match the routed grid; run make feeds"; exit 1; }
	@echo "check-feeds: $(FEEDS) matches the routed grid"

clean:
	rm -rf $(BUILD)

# ============================================================================
# Hand-off views: abstract and timing models by corner
# ============================================================================

include tools/views.mk

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES   := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
VIEW_SDC     := $(VIEWS)/$(DESIGN)_views.sdc
PAIR         := $(BUILD)/pair
PAIR_INPUTS  := tests/pair/itria_pair.v tests/pair/itria_pair.sdc tests/pair/pair_timing.tcl

# The abstract and Liberty views are committed in views/, and the abutment
# and pair checks read them there. make handoff-views renews them from the
# routed block, and the sign-off rebuilt check fails while they differ.
HANDOFF := views

.PHONY: views handoff-views check-abutment check-pair

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

handoff-views: views
	mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(HANDOFF)/

# The views are written without driving cells, because the one on the clock
# port would enter every arc.
$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/$(DESIGN).lef: $(ECO_RESULTS)/6_final.def flow/views/abstract.tcl
	$(call write_abstract,$@)

$(VIEWS)/$(DESIGN)_%.lib: $(ECO_RESULTS)/6_final.def $(VIEW_SDC) flow/views/timing_model.tcl $(VIEW_TIMER_SETTINGS)
	$(call write_timing_view,$*,$(VIEW_SDC),$@)

# ============================================================================
# Abutment and boundary timing of two instances
# ============================================================================

check-abutment: $(HANDOFF)/$(DESIGN).lef tests/pair/check_abutment.py tests/pair/place_pair.tcl
	python3 tests/pair/check_abutment.py $<
	$(call place_pair,$<,$(PAIR)/itria_pair.def)

$(PAIR)/itria_pair.spef: $(FINAL)/$(DESIGN).def tests/pair/itria_pair.v tests/pair/join_spef.py
	mkdir -p $(PAIR)
	python3 tests/pair/join_spef.py tests/pair/itria_pair.v $(FINAL)/$(DESIGN).spef $@

$(PAIR)/flat_%.txt: $(PAIR)/itria_pair.spef $(PAIR_INPUTS)
	$(call time_pair,flat,$*,$@,PAIR_NETLIST=$(FINAL)/$(DESIGN).v PAIR_SPEF=$<)

$(PAIR)/model_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(PAIR)/flat_%.txt $(PAIR_INPUTS)
	$(call time_pair,model,$*,$@,PAIR_MODEL=$< PAIR_REFERENCE=$(PAIR)/flat_$*.txt)

check-pair: $(foreach corner,$(VIEW_CORNERS),$(PAIR)/flat_$(corner).txt $(PAIR)/model_$(corner).txt) \
            tests/pair/compare_boundary.py
	python3 tests/pair/compare_boundary.py $(PAIR) $(VIEW_CORNERS)

# ============================================================================
# Release 1.1: pilot peak flag by a metal-only ECO
# ============================================================================

# rtl/, tb/ and the 1.0 flow stay those of release 1.0. The RTL and testbench
# of 1.1 are copies with the patches of eco/1.1, and its layout is the 1.0
# layout with the edits of eco/1.1/edits.txt on spare cells, in a flow
# variant and output folder of its own.
R11          := $(CURDIR)/build/$(DESIGN)_1_1
R11_SOURCE   := $(R11)/source
R11_PATCHES  := eco/1.1/rtl.patch $(wildcard eco/1.1/tb.patch)
R11_RTL      := $(patsubst rtl/%,$(R11_SOURCE)/rtl/%,$(RTL_FILES))
R11_SYNTH    := $(R11)/synth/$(DESIGN).v
R11_VARIANT  := eco_1_1
R11_RESULTS  := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(R11_VARIANT)
R11_REPORTS  := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(R11_VARIANT)
R11_EDITS    := eco/1.1/edits.txt
R11_FINAL    := $(R11)/final
R11_VIEWS    := $(R11)/views
R11_HANDOFF  := views/1.1
R11_CONFIG   := signoff/$(DESIGN)_1_1.toml

.PHONY: source-1.1 synth-1.1 eco-1.1 finish-1.1 views-1.1 handoff-views-1.1

# Patched copies
source-1.1: $(R11_SOURCE)/patched

$(STAMPS)/source_1_1.sha: FORCE
	$(call refresh_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*)) $(R11_PATCHES))

$(R11_SOURCE)/patched: $(STAMPS)/source_1_1.sha
	rm -rf $(R11_SOURCE)
	mkdir -p $(R11_SOURCE)
	cp -r rtl tb $(R11_SOURCE)/
	for patch_file in $(R11_PATCHES); do \
	    patch -d $(R11_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	done
	touch $@

$(R11_RTL): $(R11_SOURCE)/patched

# Synthesis of the patched RTL: the reference netlist of the equivalence
# checks, never laid out.
synth-1.1: $(R11_SYNTH)

$(STAMPS)/synth_1_1.sha: $(R11_SOURCE)/patched FORCE
	$(call refresh_stamp,$@,$(R11_RTL) $(FUNC_SDC) tools/synth.tcl tools/flow.mk)

$(R11_SYNTH): $(STAMPS)/synth_1_1.sha
	$(call run_synthesis,$(R11)/synth,$(FUNC_SDC),$(R11_RTL))

# Spares and taps of the edits, cluster by cluster, on the 1.0 layout
.PHONY: eco-count-1.1
eco-count-1.1: $(FINAL)/$(DESIGN).def flow/eco_count.py
	python3 flow/eco_count.py $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).def $(R11_EDITS)

# Edits on the 1.0 final database
eco-1.1: $(R11_RESULTS)/6_final.def

$(STAMPS)/eco_1_1.sha: $(ECO_RESULTS)/6_final.def FORCE
	$(call refresh_stamp,$@,$(STAMPS)/eco.sha flow/eco_metal.tcl $(R11_EDITS))

$(R11_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_1_1.sha
	rm -rf $(R11_RESULTS) $(R11_REPORTS)
	mkdir -p $(R11_RESULTS) $(R11)
	ln -sf $(ECO_RESULTS)/6_final.odb $(R11_RESULTS)/6_eco_in.odb
	cp $(ECO_RESULTS)/6_final.sdc $(R11_RESULTS)/6_eco_in.sdc
	ECO_EDITS=$(CURDIR)/$(R11_EDITS) ECO_REPORT=$(R11)/eco_changes.rpt \
	ECO_BASE_CHAINS=$(RESULTS)/scan_chains_final.txt \
	    $(call run_variant_script,$(R11_VARIANT),flow/eco_metal.tcl,6_eco)
	head -3 $(R11)/eco_changes.rpt

$(R11_RESULTS)/6_final.def: $(R11_RESULTS)/6_1_fill.odb
	cp $(R11_RESULTS)/6_1_fill.sdc $(R11_RESULTS)/6_final.sdc
	$(call run_variant_layout,$(R11_VARIANT),do-6_report)

$(R11_RESULTS)/6_final.gds: $(R11_RESULTS)/6_final.def
	$(call run_variant_layout,$(R11_VARIANT),do-gds)
	rm -f $(R11_RESULTS)/6_1_merged.gds

# Final views of the 1.1 layout
finish-1.1: $(R11_FINAL)/$(DESIGN).def $(R11_FINAL)/$(DESIGN).gds $(R11)/final.png

$(R11_FINAL)/$(DESIGN).def: $(R11_RESULTS)/6_final.def
	mkdir -p $(R11_FINAL)
	cp $< $@
	cp $(R11_RESULTS)/6_final.v $(R11_FINAL)/$(DESIGN).v
	cp $(R11_RESULTS)/6_final.sdc $(R11_FINAL)/$(DESIGN).sdc
	cp $(R11_RESULTS)/6_final.spef $(R11_FINAL)/$(DESIGN).spef
	cp $(R11_RESULTS)/scan_chains_final.txt $(R11_FINAL)/scan_chains.txt

$(R11_FINAL)/$(DESIGN).gds: $(R11_RESULTS)/6_final.gds
	mkdir -p $(R11_FINAL)
	cp $< $@

$(R11)/final.png: $(R11_FINAL)/$(DESIGN).def flow/picture.tcl
	$(call draw_layout,flow/picture.tcl,$<,$@)

# Hand-off views of 1.1, committed in views/1.1
views-1.1: $(addprefix $(R11_VIEWS)/,$(VIEW_FILES))

$(addprefix $(R11_VIEWS)/,$(VIEW_FILES)): export VIEW_TARGET := handoff-views-1.1

handoff-views-1.1: views-1.1
	mkdir -p $(R11_HANDOFF)
	cp $(addprefix $(R11_VIEWS)/,$(VIEW_FILES)) $(R11_HANDOFF)/

# Liberty arcs of 1.1 against those of 1.0, as handed off
.PHONY: compare-views-1.1
compare-views-1.1: flow/compare_views.py
	for corner in $(VIEW_CORNERS); do \
	    echo "== $$corner"; \
	    python3 flow/compare_views.py $(HANDOFF)/$(DESIGN)_$$corner.lib $(R11_HANDOFF)/$(DESIGN)_$$corner.lib 0.5 || exit 1; \
	done

$(R11_VIEWS)/$(DESIGN).lef: $(R11_RESULTS)/6_final.def flow/views/abstract.tcl
	$(call write_abstract,$@,$(R11_VARIANT))

$(R11_VIEWS)/$(DESIGN)_%.lib: $(R11_RESULTS)/6_final.def $(VIEW_SDC) flow/views/timing_model.tcl $(VIEW_TIMER_SETTINGS)
	$(call write_timing_view,$*,$(VIEW_SDC),$@,$(R11_VARIANT))

# ============================================================================
# Release 1.2: power recovery, a new layout of the 1.1 design
# ============================================================================

# The RTL of 1.2 is the patched copy of 1.1 with the patch of revision/1.2.
# Its layout runs the whole flow of 1.0, from synthesis to the ECO stage and
# the views, in a build folder and flow variant of its own, so that 1.0 and
# 1.1 rebuild unchanged.
R12          := $(CURDIR)/build/$(DESIGN)_1_2
R12_SOURCE   := $(R12)/source
R12_PATCHES  := revision/1.2/rtl.patch
R12_RTL      := $(patsubst rtl/%,$(R12_SOURCE)/rtl/%,$(RTL_FILES))
R12_VARIANT  := rev_1_2
R12_LAYOUT   := flow/config_1_2.mk
R12_FINAL    := $(R12)/final
R12_HANDOFF  := views/1.2
R12_CONFIG   := signoff/$(DESIGN)_1_2.toml
R12_PLACE    := flow/memory_gates.tcl
R12_CTS      := flow/cts_1_2.tcl
R12_TARGETS  := synth floorplan place cts route eco finish views handoff-views

R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12) RTL_FILES="$(R12_RTL)" \
           LAYOUT_VARIANT=$(R12_VARIANT) LAYOUT_CONFIG=$(R12_LAYOUT) PLACE_HOOKS=$(R12_PLACE) CTS_HOOKS=$(R12_CTS) \
           HANDOFF=$(R12_HANDOFF) SIGNOFF_CONFIG=$(R12_CONFIG) VIEW_TARGET=handoff-views-1.2 \
           PILOT_DESIGN=revision/1.2/design.json PILOT_TB=$(R12_SOURCE)/tb

.PHONY: source-1.2 $(addsuffix -1.2,$(R12_TARGETS))

# Patched copies: the 1.1 patches first, then that of 1.2
source-1.2: $(R12_SOURCE)/patched

$(STAMPS)/source_1_2.sha: FORCE
	$(call refresh_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*)) $(R11_PATCHES) $(R12_PATCHES))

$(R12_SOURCE)/patched: $(STAMPS)/source_1_2.sha
	rm -rf $(R12_SOURCE)
	mkdir -p $(R12_SOURCE)
	cp -r rtl tb $(R12_SOURCE)/
	for patch_file in $(R11_PATCHES) $(R12_PATCHES); do \
	    patch -d $(R12_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	done
	touch $@

$(R12_RTL): $(R12_SOURCE)/patched

# The unit picture of the 1.2 layout
.PHONY: units-picture-1.2
units-picture-1.2:
	+$(R12_MAKE) units-picture UNITS_PICTURE=doc/units_1_2.png

# Each stage of 1.2 is the stage of 1.0 on the 1.2 build
$(addsuffix -1.2,$(R12_TARGETS)): $(R12_SOURCE)/patched
	+$(R12_MAKE) $(@:-1.2=)

# ============================================================================
# Release 1.3: the 1351.68 MHz grade of the 1.2 design
# ============================================================================

# The RTL of 1.3 is the patched copy of 1.2 with the patch of revision/1.3,
# constrained at 739.8 ps by constraint files of its own. Its layout runs the
# whole flow of 1.0 on the floorplan of 1.2, in a build folder and flow
# variant of its own.
R13          := $(CURDIR)/build/$(DESIGN)_1_3
R13_SOURCE   := $(R13)/source
R13_PATCHES  := revision/1.3/rtl.patch
R13_RTL      := $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(RTL_FILES))
R13_VARIANT  := rev_1_3
R13_LAYOUT   := flow/config_1_3.mk
R13_SDC      := constraints/$(DESIGN)_1_3_func.sdc
R13_FINAL    := $(R13)/final
R13_HANDOFF  := views/1.3
R13_CONFIG   := signoff/$(DESIGN)_1_3.toml
R13_FLOOR    := flow/dont_use.tcl
R13_PLACE    := flow/port_registers.tcl flow/memory_gates.tcl
R13_TARGETS  := synth floorplan place cts route eco finish views handoff-views

R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13) RTL_FILES="$(R13_RTL)" FUNC_SDC=$(R13_SDC) \
           LAYOUT_VARIANT=$(R13_VARIANT) LAYOUT_CONFIG=$(R13_LAYOUT) FLOORPLAN_HOOKS=$(R13_FLOOR) PLACE_HOOKS="$(R13_PLACE)" \
           HANDOFF=$(R13_HANDOFF) SIGNOFF_CONFIG=$(R13_CONFIG) VIEW_TARGET=handoff-views-1.3 ECO_REPAIR_SLEW=1 \
           PILOT_DESIGN=revision/1.3/design.json PILOT_TB=$(R13_SOURCE)/tb

.PHONY: source-1.3 units-picture-1.3 $(addsuffix -1.3,$(R13_TARGETS))

# Patched copies: the 1.1 and 1.2 patches first, then that of 1.3
source-1.3: $(R13_SOURCE)/patched

$(STAMPS)/source_1_3.sha: FORCE
	$(call refresh_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*)) $(R11_PATCHES) $(R12_PATCHES) $(R13_PATCHES))

$(R13_SOURCE)/patched: $(STAMPS)/source_1_3.sha
	rm -rf $(R13_SOURCE)
	mkdir -p $(R13_SOURCE)
	cp -r rtl tb $(R13_SOURCE)/
	for patch_file in $(R11_PATCHES) $(R12_PATCHES) $(R13_PATCHES); do \
	    patch -d $(R13_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	done
	touch $@

$(R13_RTL): $(R13_SOURCE)/patched

units-picture-1.3:
	+$(R13_MAKE) units-picture UNITS_PICTURE=doc/units_1_3.png

# Each stage of 1.3 is the stage of 1.0 on the 1.3 build
$(addsuffix -1.3,$(R13_TARGETS)): $(R13_SOURCE)/patched
	+$(R13_MAKE) $(@:-1.3=)

# ============================================================================
# Release 1.4: area recovery, the 1.2 block in a 162.0 um high outline
# ============================================================================

# The RTL of 1.4 is the patched copy of 1.2, byte for byte, with no patch of
# its own, under the constraint files of 1.0. Its layout runs the whole flow
# of 1.0 in a build folder and flow variant of its own, with its own outline,
# floorplan, pins, grid, feed points and placement settings.
R14          := $(CURDIR)/build/$(DESIGN)_1_4
R14_VARIANT  := rev_1_4
R14_LAYOUT   := flow/config_1_4.mk
R14_FINAL    := $(R14)/final
R14_HANDOFF  := views/1.4
R14_CONFIG   := signoff/$(DESIGN)_1_4.toml
R14_FLOOR    := flow/dont_use.tcl
R14_PLACE    := flow/memory_gates.tcl
R14_CTS      := flow/cts_1_2.tcl flow/cts_1_4.tcl
R14_TARGETS  := synth floorplan place cts grt grt-pictures route eco finish views handoff-views

R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14) RTL_FILES="$(R12_RTL)" \
           LAYOUT_VARIANT=$(R14_VARIANT) LAYOUT_CONFIG=$(R14_LAYOUT) FLOORPLAN_HOOKS="$(R14_FLOOR)" \
           PLACE_HOOKS="$(R14_PLACE)" CTS_HOOKS="$(R14_CTS)" \
           HANDOFF=$(R14_HANDOFF) SIGNOFF_CONFIG=$(R14_CONFIG) VIEW_TARGET=handoff-views-1.4 \
           FEEDS=signoff/$(DESIGN)_1_4.feeds.toml ECO_REPAIR_SLEW=1 \
           PILOT_DESIGN=revision/1.2/design.json PILOT_TB=$(R12_SOURCE)/tb

.PHONY: units-picture-1.4 $(addsuffix -1.4,$(R14_TARGETS))

units-picture-1.4:
	+$(R14_MAKE) units-picture UNITS_PICTURE=doc/units_1_4.png

# Each stage of 1.4 is the stage of 1.0 on the 1.4 build
$(addsuffix -1.4,$(R14_TARGETS)): $(R12_SOURCE)/patched
	+$(R14_MAKE) $(@:-1.4=)

# ============================================================================
# Checks and continuous integration
# ============================================================================

include tests/tests.mk
