# -----------------------------------------------------------------------------
# functional_eco.mk : functional ECO on the released layout
# -----------------------------------------------------------------------------
# Included by the Makefile after backend.mk. The released RTL, scripts and
# database stay as they are. The patches in eco/ (rtl_*, tb_*) apply to a
# copy of the RTL and testbench, the copy is synthesized with the release's
# settings, and the ECO step changes the released final layout to match that
# netlist. Release 1.1 was built so on layout r10; its patches now stand in
# the RTL and testbench of the main line, and eco/ is empty until the next
# ECO. That ECO also brings its own sign-off configuration (ECO_CONFIG) and
# names the unit that its patches touch (ECO_SCOPE).

ECO_DIR         := $(BUILD_DIR)/luque_ars_eco
ECO_SOURCES     := $(ECO_DIR)/src
ECO_LOGS        := $(ECO_DIR)/logs
ECO_REPORTS     := $(ECO_DIR)/reports
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_SYNTH       := $(ECO_SYNTH_DIR)/1_synth.v
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_COPIED       = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
ECO_RTL_FILES    = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SCOPE       ?=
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

eco-sources: $(ECO_SOURCES)/.patched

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
INPUTS_functional_eco = $(FLOW_DIR)/functional_eco.tcl $(BACKEND_FILES) flow/functional_eco.mk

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

eco-layout: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-picture: $(ECO_REPORTS)/eco_change.png

# =============================================================================
# Sign-off of the ECO
# =============================================================================
# The sign-off command on the ECO's configuration, then the own checks on its
# netlists: scan shift of every chain of the final netlist, which keeps the
# released chains, the four-state reset check on the patched RTL and on the
# final netlist, the netlist targets and the read wires. The floorplan check
# reads the placed layout, which the ECO leaves as released.
ECO_OWN_CHECKS = eco-check-scan eco-check-reset eco-check-reset-netlist eco-check-netlist eco-check-read-wires

signoff-eco: $(ECO_DIR)/6_final.gds
	$(eco_open)
	@mkdir -p $(ECO_REPORTS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_REPORTS)/signoff.txt; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) -k $(ECO_OWN_CHECKS); own=$$?; \
	echo "sign-off exit $$verdict, own checks exit $$own"; \
	[ $$verdict -eq 0 ] && [ $$own -eq 0 ]

eco-check-scan:
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_DIR=$(BUILD_DIR)/scan_eco

eco-check-reset: $(ECO_SOURCES)/.patched
	$(MAKE) check-reset RTL_FILES="$(ECO_RTL_FILES)" XRESET_DIR=$(BUILD_DIR)/xreset_eco

eco-check-reset-netlist: $(ECO_DIR)/6_final.v
	$(MAKE) check-reset-netlist XRESET_NETLIST=$(ECO_DIR)/6_final.v XRESET_DIR=$(BUILD_DIR)/xreset_eco

eco-check-netlist: $(ECO_SYNTH) $(ECO_DIR)/6_final.v
	$(CHECK_NETLIST) $(ECO_SYNTH) $(ECO_DIR)/6_final.v

eco-check-read-wires: $(ECO_DIR)/6_final.def
	$(CHECK_READ_WIRES) --def $(ECO_DIR)/6_final.def

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-picture signoff-eco $(ECO_OWN_CHECKS)
