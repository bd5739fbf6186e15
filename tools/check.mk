# ----------------------------------------------------------------------------
# check.mk : simulator and equivalence tool invocations
# ----------------------------------------------------------------------------

SIMULATOR        := poppy
EQUIVALENCE_TOOL := eqcheck
REFERENCE_TOOL   := gatesyn

comma := ,
empty :=
space := $(empty) $(empty)

# ============================================================================
# Simulation
# ============================================================================

# The scan shift script appends -f FILE_LIST to this command.
SCAN_SIM_COMMAND := $(SIMULATOR) sim --top scan_shift_tb --threads $(THREADS)

# $(1) file list, $(2) top module, $(3) log
define run_simulation
	$(SIMULATOR) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(THREADS) > $(3) 2>&1 \
	    || { tail -30 $(3); exit 1; }
endef

# The testbench's pilot buffer port check is compiled in by a define.
define newline


endef

# $(1) file list, $(2) top module, $(3) log, $(4) plusargs
define run_checked_bench
	$(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) +define+ITRIA_PILOT_PORT_CHECK $(4) \
	    > $(3) 2>&1 || { tail -30 $(3); exit 1; }
	grep -q '^BENCH PASS' $(3) || { tail -30 $(3); exit 1; }
endef

# ============================================================================
# Equivalence of a netlist with the RTL
# ============================================================================

EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS     = $(foreach vt,LVT SLVT, \
                           $(foreach group,INVBUF SIMPLE AO OA, \
                               $(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                           $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                       $(EQUIVALENCE_LIB_DIR)/fakeram7_128x64.lib \
                       $(EQUIVALENCE_LIB_DIR)/fakeram_256x64.lib \
                       $(EQUIVALENCE_LIB_DIR)/fakeram7_256x32.lib
EQUIVALENCE_LIB_LIST = [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIVALENCE_LIBS))))]

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs one level down.
# The port in $(5) is left out of the reference and turned into a wire in a
# copy of the netlist.
# $(1) work folder, $(2) top module, $(3) RTL files, $(4) netlist, $(5) port,
# $(6) inner stages of synthesis
define prove_equivalence
	rm -rf $(1)
	mkdir -p $(1)/inputs
	$(REFERENCE_TOOL) ref --top $(2) --threads $(THREADS) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	    --remove-port $(5) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	perl -0pe 's{^(module\s+$(2)\s*\()([^;]*)\);}{$$1 . join(",", grep { !/^\s*$(5)\s*$$/ } split(/,/, $$2)) . ");"}me \
	    or die "no module $(2)\n"; \
	    s{^(\s*)output(\s+\[\d+:\d+\])?\s+$(5);}{$$1wire$$2 $(5);}m or die "no output $(5)\n"' \
	    $(4) > $(1)/inputs/netlist.v
	test -d $(6)
	cp -r $(6) $(1)/inputs/stages
	sed -e "s|@TOP@|$(2)|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY_FILES@|$(EQUIVALENCE_LIB_LIST)|" tools/equivalence.yaml > $(1)/job.yaml
	cd "$$(cd $(1) && pwd -P)" && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log || tail -20 run.log; exit $$status; }
endef
