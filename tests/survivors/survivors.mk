# ----------------------------------------------------------------------------
# survivors.mk : directed runs for the 1.3 mutant survivors
# ----------------------------------------------------------------------------

include tools/survivors.mk

SURVIVORS_WORK    := $(R13)/checks/survivors
SURVIVORS_DESIGN  := revision/1.3/design.json
SURVIVORS_PERIOD  := $(shell sed -n '/"port": "clk"/,/}/s/.*"period_ns": *\([0-9.]*\).*/\1/p' $(SURVIVORS_DESIGN))
SURVIVORS_BENCH   := revision/1.3/itria_tb_survivors.sv
SURVIVORS_SCRIPT  := tests/survivors/run_survivors.py
SURVIVORS_TABLE   := tests/survivors/mutants.txt
SURVIVORS_PATCHES := $(sort $(wildcard tests/survivors/*.patch))
SURVIVORS_MODELS  := $(sort $(wildcard model/fakeram*.sv))
SURVIVORS_RUNS    := solver_read_runs pilots_before_solve coef_macro_clock coef_read_register \
                     solver_waits_for_pilots

.PHONY: check-survivors-1.3

# $(1) file list, $(2) RTL files
define survivors_list
	printf '%s\n' $(abspath $(SURVIVORS_WORK)/clock_gate.v $(SURVIVORS_MODELS) $(2) model/itria_model_pkg.sv \
	    $(R13_SOURCE)/tb/itria_tb_pkg.sv $(SURVIVORS_BENCH)) > $(1)
endef

# ============================================================================
# Every run on 1.3, and each survivor's run on its mutant
# ============================================================================

check-survivors-1.3: $(R13_SOURCE)/patched $(SURVIVORS_DESIGN) $(SURVIVORS_BENCH) $(SURVIVORS_SCRIPT) \
                     $(SURVIVORS_TABLE) $(SURVIVORS_PATCHES)
	test -n "$(SURVIVORS_PERIOD)"
	test -n "$(SURVIVORS_PATCHES)"
	rm -rf $(SURVIVORS_WORK)
	mkdir -p $(SURVIVORS_WORK)
	sed 's/\<ICGx2_ASAP7_75t_R\>/ICGx2_ASAP7_75t_L/g' $(KIT_SEQ_MODEL) > $(SURVIVORS_WORK)/clock_gate.v
	grep -q 'module ICGx2_ASAP7_75t_L' $(SURVIVORS_WORK)/clock_gate.v
	$(call survivors_list,$(SURVIVORS_WORK)/release.f,$(R13_RTL))
	for patch_file in $(SURVIVORS_PATCHES); do \
	    name=$$(basename $$patch_file .patch); \
	    mkdir -p $(SURVIVORS_WORK)/$$name; \
	    cp -r $(R13_SOURCE)/rtl $(SURVIVORS_WORK)/$$name/; \
	    patch -d $(SURVIVORS_WORK)/$$name -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	    sed 's|^$(abspath $(R13_SOURCE))/rtl/|$(abspath $(SURVIVORS_WORK))/'$$name'/rtl/|' $(SURVIVORS_WORK)/release.f \
	        > $(SURVIVORS_WORK)/$$name.f; \
	    grep -q "/$$name/rtl/" $(SURVIVORS_WORK)/$$name.f || exit 1; \
	done
	SURVIVORS_SIM_COMMAND='$(SURVIVORS_SIM_COMMAND) +period_ns=$(SURVIVORS_PERIOD)' \
	    python3 $(SURVIVORS_SCRIPT) $(SURVIVORS_WORK) $(SURVIVORS_JOBS) $(SURVIVORS_TABLE) $(SURVIVORS_RUNS)
