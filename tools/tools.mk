# -----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, router, simulator, equivalence
# -----------------------------------------------------------------------------
# The Makefile names only the variables and targets below. Recipes run from
# the project's root with the Makefile's variables exported.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# =============================================================================
# Synthesis
# =============================================================================
# tools/synth.tcl reads DESIGN_SOURCES, DESIGN_SDC and SYNTH_DIR.
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Cells per unit, from a run that keeps the hierarchy; not used by the flow.
unit-counts: $(PLATFORM_DIR)/.copied
	rm -rf $(RESULTS_DIR)/units && mkdir -p $(RESULTS_DIR)/units $(LOG_DIR)
	SYNTH_DIR=$(RESULTS_DIR)/units KEEP_UNITS=1 $(SYNTH_RUN) > $(LOG_DIR)/unit_counts.log 2>&1
	python3 scripts/unit_counts.py $(RESULTS_DIR)/units/synth_cells.txt > $(REPORTS_DIR)/unit_counts.txt
	cat $(REPORTS_DIR)/unit_counts.txt

.PHONY: unit-counts

# =============================================================================
# Router
# =============================================================================
# $(call PNR_STEP,name) runs flow/name.tcl with its own log.
PNR_STEP = $(PNR_TOOL) -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/$(1).log flow/$(1).tcl

# =============================================================================
# Simulator
# =============================================================================
# $(SIM_RUN) -f LIST --top TOP --seed N runs a four-state simulation.
SIM_RUN = $(SIM_TOOL) sim

# =============================================================================
# Equivalence
# =============================================================================
# The checker refuses inputs behind a symbolic link and in its own folder, so
# it runs in the real folder with its inputs one folder below. The reference
# and the netlist both leave out the scan outputs.
EQUIV_DIR    = $(realpath $(RESULTS_DIR))/eqcheck
EQUIV_INPUTS = $(EQUIV_DIR)/inputs
comma       := ,
empty       :=
space       := $(empty) $(empty)

equivalence: $(EQUIV_STAGE_DB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_INPUTS)
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) --remove-port scan_out \
	    $(addprefix --lib ,$(LIBERTY_FILES)) -o $(EQUIV_INPUTS)/reference.v $(RTL_FILES)
	NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$(EQUIV_INPUTS)/netlist.v \
	    $(PNR_TOOL) -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/netlist.log flow/netlist.tcl
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(abspath $(LIBERTY_FILES))))|" \
	    tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml

.PHONY: equivalence
