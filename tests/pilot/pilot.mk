# ----------------------------------------------------------------------------
# pilot.mk : bench runs with the pilot buffer port check
# ----------------------------------------------------------------------------

# A later release runs its own testbench and run list.
PILOT_DESIGN ?= design.json
PILOT_TB     ?= tb
PILOT_WORK   := $(CHECKS)/pilot
PILOT_RUNS   := $(shell sed -n 's/^ *"+test=\([a-z_]*\)".*/\1/p' $(PILOT_DESIGN))
PILOT_BENCH  := model/fakeram7_128x64.sv model/fakeram_256x64.sv model/fakeram7_256x32.sv \
                model/itria_model_pkg.sv $(PILOT_TB)/itria_tb_pkg.sv $(PILOT_TB)/itria_tb.sv

.PHONY: check-pilot-port

# The check reads the pilot buffer port inside the block, so it stays out of
# the sign-off bench, which must see the ports only.
check-pilot-port:
	test -n "$(PILOT_RUNS)"
	rm -rf $(PILOT_WORK)
	mkdir -p $(PILOT_WORK)
	sed 's/\<ICGx2_ASAP7_75t_R\>/ICGx2_ASAP7_75t_L/g' $(KIT_SEQ_MODEL) > $(PILOT_WORK)/clock_gate.v
	grep -q 'module ICGx2_ASAP7_75t_L' $(PILOT_WORK)/clock_gate.v
	printf '%s\n' $(abspath $(PILOT_WORK)/clock_gate.v $(RTL_FILES) $(PILOT_BENCH)) > $(PILOT_WORK)/files.f
	$(foreach run,$(PILOT_RUNS),$(call run_checked_bench,$(PILOT_WORK)/files.f,itria_tb,$(PILOT_WORK)/$(run).log,+test=$(run))$(newline))
	grep -h 'solver reads of the pilot buffer checked' $(PILOT_WORK)/*.log
	@echo "pilot port check: $(words $(PILOT_RUNS)) runs passed"
