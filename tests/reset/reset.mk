# ----------------------------------------------------------------------------
# reset.mk : four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

RESET_WORK   := $(CHECKS)/reset
RESET_RTL    ?= $(RTL_FILES)
RESET_BENCH  := tests/reset/itria_reset_tb.sv
RESET_MODELS := $(wildcard model/fakeram*.sv)

# The clock gate model is the kit's RVT cell under the LVT name that the RTL
# instantiates. It is made at run time, so no kit file is kept here.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: check-reset

check-reset:
	rm -rf $(RESET_WORK)
	mkdir -p $(RESET_WORK)
	sed 's/\<ICGx2_ASAP7_75t_R\>/ICGx2_ASAP7_75t_L/g' $(KIT_SEQ_MODEL) > $(RESET_WORK)/clock_gate.v
	grep -q 'module ICGx2_ASAP7_75t_L' $(RESET_WORK)/clock_gate.v
	printf '%s\n' $(abspath $(RESET_WORK)/clock_gate.v $(RESET_MODELS) $(RESET_RTL) $(RESET_BENCH)) \
	    > $(RESET_WORK)/files.f
	$(call run_simulation,$(RESET_WORK)/files.f,itria_reset_tb,$(RESET_WORK)/reset.log)
	grep '^reset check:' $(RESET_WORK)/reset.log
	grep -q '^reset check: pass' $(RESET_WORK)/reset.log
