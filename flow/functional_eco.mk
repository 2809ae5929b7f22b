# -----------------------------------------------------------------------------
# functional_eco.mk : functional ECO on the released layout
# -----------------------------------------------------------------------------
# Included by the Makefile after backend.mk. The released RTL, scripts and
# database stay as they are. The patches in eco/ (rtl_*, tb_*) apply to a
# copy of the RTL and testbench, the copy is synthesized with the release's
# settings, and the ECO step changes the released final layout to match that
# netlist. Releases 1.1 and 1.3 were built so, on layouts r10 and h4, and
# their changes now stand in the main line. Release 1.3's patches and sign-off
# configuration are kept in eco/release_1.3/, and they run as they stand at
# commit 226b07b. While no patch lies in eco/, no ECO is open.

ECO_DIR         := $(BUILD_DIR)/luque_ars_eco
ECO_SOURCES     := $(ECO_DIR)/src
ECO_LOGS        := $(ECO_DIR)/logs
ECO_REPORTS     := $(ECO_DIR)/reports
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_SYNTH       := $(ECO_SYNTH_DIR)/1_synth.v
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_COPIED       = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
ECO_RTL_FILES    = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SCOPE       ?= \u_clock_reset.
ECO_CONFIG      ?= signoff/$(DESIGN_TOP)_eco.toml

# Every target below stops here while no ECO is open.
eco_open = @test -n "$(ECO_PATCHES)" -a -n "$(ECO_SCOPE)" -a -f "$(ECO_CONFIG)" || \
	{ echo "no functional ECO is open: eco/*.patch, ECO_SCOPE and $(ECO_CONFIG) are needed"; false; }

# =============================================================================
# Patched copy
# =============================================================================
INPUTS_eco_sources = $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SOURCES)/.patched: $(STAMP_DIR)/eco_sources.sum
	$(eco_open)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO_SOURCES)
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$file || exit 1; done
	touch $@

# The sign-off design file of the ECO: the release's, with the patched copy's
# sources, bench and model
$(ECO_DIR)/design.json: design.json $(ECO_SOURCES)/.patched
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = "$(ECO_SOURCES)/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["model"] = p + d["model"]; json.dump(d, open("$@", "w"), indent=2)'

eco-sources: $(ECO_SOURCES)/.patched $(ECO_DIR)/design.json

# =============================================================================
# Synthesis of the patched copy
# =============================================================================
# The release's script, SDC and libraries, so that the netlists differ only
# where the RTL does.
INPUTS_eco_synth = $(INPUTS_synth) $(wildcard eco/rtl_*.patch)

$(ECO_SYNTH): $(STAMP_DIR)/eco_synth.sum | $(ECO_SOURCES)/.patched $(PLATFORM_DIR)/.copied
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) $(ECO_LOGS)
	$(call timed,eco_synthesis,SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_SOURCES="$(ECO_RTL_FILES)" $(SYNTH_RUN) \
	    > $(ECO_LOGS)/synthesis.log 2>&1 || (tail -20 $(ECO_LOGS)/synthesis.log; false),$(ECO_LOGS))

eco-synth: $(ECO_SYNTH)

# =============================================================================
# Change list
# =============================================================================
# Registers and gates that the patch adds or changes inside ECO_SCOPE, with
# the nets of the released layout that they join.
INPUTS_eco_changes = scripts/eco_cones.py scripts/layout_reader.py

$(ECO_DIR)/changes.txt: $(SYNTH_NETLIST) $(ECO_SYNTH) $(RESULTS_DIR)/6_final.v $(STAMP_DIR)/eco_changes.sum
	$(call timed,eco_changes,python3 scripts/eco_cones.py --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(LIB_DIR) \
	    --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH) --final $(RESULTS_DIR)/6_final.v \
	    --scope '$(ECO_SCOPE)' --output $@,$(ECO_LOGS))

# =============================================================================
# ECO step
# =============================================================================
INPUTS_functional_eco = $(FLOW_DIR)/functional_eco.tcl $(FLOW_DIR)/divider_timing.tcl $(BACKEND_FILES) flow/functional_eco.mk

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v &: $(RESULTS_DIR)/6_final.odb \
        $(ECO_DIR)/changes.txt $(STAMP_DIR)/functional_eco.sum
	$(call timed,functional_eco,RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) \
	    RELEASE_DB=$(RESULTS_DIR)/6_final.odb ECO_CHANGES=$(ECO_DIR)/changes.txt \
	    $(call PNR_STEP_IN,functional_eco,$(ECO_LOGS)),$(ECO_LOGS))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(STAMP_DIR)/gds.sum
	$(call timed,eco_gds,$(PYTHON_EXE) scripts/gds.py --def $(ECO_DIR)/6_final.def \
	    --platform $(PLATFORM_DIR) --output $@ > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; false),$(ECO_LOGS))

# The ECO's cells and rerouted nets, highlighted over the cells around them
$(ECO_REPORTS)/eco_change.png: $(ECO_DIR)/6_final.def $(FLOW_DIR)/eco_picture.tcl
	$(call timed,eco_picture,PICTURE_DEF=$(ECO_DIR)/6_final.def REPORTS_DIR=$(ECO_REPORTS) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) -log $(ECO_LOGS)/eco_picture.log $(FLOW_DIR)/eco_picture.tcl \
	    > /dev/null,$(ECO_LOGS))

# The same figures of the divider's cone on the released layout, for the
# comparison before and after the ECO
ECO_RELEASE_TIMING := $(ECO_REPORTS)/release/divider_timing.txt

$(ECO_RELEASE_TIMING): $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/divider_timing.tcl
	$(call timed,eco_release_timing,RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(dir $@) DIVIDER_DB=$(RESULTS_DIR)/6_final.odb \
	    DIVIDER_SPEF=$(RESULTS_DIR)/6_final.spef $(call PNR_STEP_IN,divider_timing,$(ECO_LOGS)),$(ECO_LOGS))

eco-release-timing: $(ECO_RELEASE_TIMING)
eco-layout: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-picture: $(ECO_REPORTS)/eco_change.png

# =============================================================================
# Sign-off of the ECO
# =============================================================================
# The sign-off command on the ECO's configuration, then the own checks on its
# netlists: scan shift of every chain of the final netlist, with the chain
# tables that the ECO step writes; the four-state reset check on the patched
# RTL and on the final netlist; the netlist targets; the read wires; the hold
# buffers; and the divided clock check on the patched RTL, on both netlists
# and, as its failing case, on the released RTL. The floorplan check reads the
# placed layout, which the ECO leaves as released.
ECO_OWN_CHECKS = eco-check-scan eco-check-reset eco-check-reset-netlist eco-check-netlist eco-check-read-wires \
                 eco-check-hold-buffers eco-check-cfg-clock eco-check-cfg-clock-netlists eco-check-cfg-clock-fails

signoff-eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/design.json
	$(eco_open)
	@mkdir -p $(ECO_REPORTS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_REPORTS)/signoff.txt; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) -k $(ECO_OWN_CHECKS); own=$$?; \
	echo "sign-off exit $$verdict, own checks exit $$own"; \
	[ $$verdict -eq 0 ] && [ $$own -eq 0 ]

# The ECO writes its own chain tables, since a new register joins a chain.
eco-check-scan:
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_DIR=$(BUILD_DIR)/scan_eco REPORTS_DIR=$(ECO_REPORTS)

eco-check-reset: $(ECO_SOURCES)/.patched
	$(MAKE) check-reset RTL_FILES="$(ECO_RTL_FILES)" XRESET_DIR=$(BUILD_DIR)/xreset_eco

eco-check-reset-netlist: $(ECO_DIR)/6_final.v
	$(MAKE) check-reset-netlist XRESET_NETLIST=$(ECO_DIR)/6_final.v XRESET_DIR=$(BUILD_DIR)/xreset_eco

eco-check-netlist: $(ECO_SYNTH) $(ECO_DIR)/6_final.v
	$(CHECK_NETLIST) $(ECO_SYNTH) $(ECO_DIR)/6_final.v

eco-check-read-wires: $(ECO_DIR)/6_final.def
	$(CHECK_READ_WIRES) --def $(ECO_DIR)/6_final.def

# Hold buffers of the ECO's final netlist, by the stage that inserted them
eco-check-hold-buffers: $(ECO_DIR)/6_final.v
	@mkdir -p $(ECO_REPORTS)
	@$(COUNT_HOLDS) --build $(RESULTS_DIR) --eco $(ECO_DIR) --max $(HOLD_BUFFER_MAX) > $(ECO_REPORTS)/hold_buffers.txt 2>&1; \
	status=$$?; sed -n '/^2\. /,/^Each stage/p' $(ECO_REPORTS)/hold_buffers.txt; tail -1 $(ECO_REPORTS)/hold_buffers.txt; \
	exit $$status

# =============================================================================
# Divided clock check
# =============================================================================
# The divided clock check of the main line (cfg_clock_run in the Makefile) on
# the patched copy and on the ECO's synthesized and final netlists. The last
# target runs it on the released RTL, which must fail at the power-on with
# both inputs released together.
ECO_CFG_CLOCK_BENCH  = $(ECO_SOURCES)/tb/cfg_clock_tb.sv
ECO_CFG_CLOCK_MODELS = $(ECO_SOURCES)/tb/models/fakeram_256x128.sv

eco-check-cfg-clock: $(ECO_SOURCES)/.patched
	@$(call cfg_clock_run,rtl,$(ECO_RTL_FILES) $(ECO_SOURCES)/tb/models/ICGx1_ASAP7_75t_R.sv \
	    $(ECO_CFG_CLOCK_MODELS) $(ECO_CFG_CLOCK_BENCH),CFG_CLOCK_SIM); \
	[ $$status -eq 0 ] && tail -1 run.log | grep -qx 'CFG CLOCK PASS'

eco-check-cfg-clock-netlists: $(ECO_SYNTH) $(ECO_DIR)/6_final.v $(GATE_MODELS)
	@$(call cfg_clock_run,synth,$(ECO_SYNTH) $(GATE_MODELS) $(ECO_CFG_CLOCK_MODELS) $(ECO_CFG_CLOCK_BENCH),CFG_CLOCK_GATES); \
	[ $$status -eq 0 ] && tail -1 run.log | grep -qx 'CFG CLOCK PASS'
	@$(call cfg_clock_run,final,$(ECO_DIR)/6_final.v $(GATE_MODELS) $(ECO_CFG_CLOCK_MODELS) $(ECO_CFG_CLOCK_BENCH),CFG_CLOCK_GATES); \
	[ $$status -eq 0 ] && tail -1 run.log | grep -qx 'CFG CLOCK PASS'

eco-check-cfg-clock-fails: $(ECO_SOURCES)/.patched
	@$(call cfg_clock_run,released,$(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv $(CFG_CLOCK_MODELS) \
	    $(CFG_CLOCK_BENCH),CFG_CLOCK_SIM); \
	if [ $$status -eq 1 ] && grep -q '^$(CFG_CLOCK_FAILING) ' run.log; then \
	    echo "the clk_cfg check fails on the released RTL at the power-on with both inputs released together"; \
	else \
	    echo "the clk_cfg check missed the failing case of the released RTL (exit $$status)"; false; \
	fi

.PHONY: eco-sources eco-synth eco-release-timing eco-layout eco-gds eco-picture signoff-eco $(ECO_OWN_CHECKS)
