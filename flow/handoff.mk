# -----------------------------------------------------------------------------
# handoff.mk : block views for the integrator
# -----------------------------------------------------------------------------
# Included by the Makefile after backend.mk and functional_eco.mk, whose final
# results it reads: the layout of the main line, or with HANDOFF_LEVEL=eco the
# layout of an open functional ECO. HANDOFF_RELEASE names the release in every
# view.

# =============================================================================
# Folders and views
# =============================================================================
HANDOFF_RELEASE ?= 1.5
HANDOFF_LEVEL   ?= release
HANDOFF_SOURCE   = $(if $(filter release,$(HANDOFF_LEVEL)),$(RESULTS_DIR),$(if $(filter eco,$(HANDOFF_LEVEL)),$(ECO_DIR),$(error HANDOFF_LEVEL is release or eco)))
HANDOFF_DIR     ?= $(HANDOFF_SOURCE)/handoff
HANDOFF_WORK    ?= $(HANDOFF_SOURCE)/handoff_work
HANDOFF_REPORTS  = $(HANDOFF_SOURCE)/reports
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
export HANDOFF_DIR

HANDOFF_GDS     = $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LEF     = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_logic.v $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v
HANDOFF_LIB     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SPEF    = $(HANDOFF_LIB:.lib=.spef)
HANDOFF_SDC     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_SETUP   = $(HANDOFF_DIR)/platform_setup.tcl
HANDOFF_SCAN    = $(foreach table,chains order,$(HANDOFF_DIR)/$(DESIGN_TOP)_scan_$(table).tsv) \
                  $(HANDOFF_DIR)/$(DESIGN_TOP)_scan.stil
HANDOFF_ARRIVAL = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner)/clock_arrival.txt)
HANDOFF_VIEWS   = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
                  $(HANDOFF_SETUP) $(HANDOFF_SCAN)

# Libraries of each corner. The SRAM has a typical view only, which serves
# all three.
HANDOFF_LIBERTY_ss = $(LIBERTY_FILES)
HANDOFF_LIBERTY_tt = $(subst _SS_,_TT_,$(LIBERTY_FILES))
HANDOFF_LIBERTY_ff = $(subst _SS_,_FF_,$(LIBERTY_FILES))

# =============================================================================
# Run and commit
# =============================================================================
# Every view names its release, the run of its layout and the commit it was
# built at. The stamp changes with any of them, so a new name or commit builds
# the views again.
HANDOFF_RUN    ?=
HANDOFF_COMMIT := $(shell git rev-parse --short=12 HEAD 2>/dev/null)$(shell git status --porcelain \
                  --untracked-files=no 2>/dev/null | grep -q . && echo -modified)
HANDOFF_NAME    = release $(HANDOFF_RELEASE), run $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)

$(HANDOFF_WORK)/handoff_name.txt: FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "name the layout's run: make handoff HANDOFF_RUN=NAME"; false; }
	@test -n "$(HANDOFF_COMMIT)" || { echo "no git commit to name in the views"; false; }
	@mkdir -p $(@D)
	@echo "$(HANDOFF_NAME)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

HANDOFF_STAMP = $(HANDOFF_WORK)/handoff_name.txt

# $(call put_name,FILE,LINE,OPEN,WHAT,CLOSE) writes a comment that names the
# view, run and commit after line LINE of FILE, or ahead of line 1 for LINE 0.
put_name = sed -i '$(if $(filter 0,$(2)),1i,$(2)a) $(3) $(DESIGN_TOP) $(4), $(HANDOFF_NAME)$(5)' $(1)

# =============================================================================
# Copies
# =============================================================================
# The GDS is the stream that sign-off reads, and GDS holds no comment, so the
# manifest alone names its run.
$(HANDOFF_GDS): $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_SOURCE)/6_final_routed.v $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $< $@
	$(call put_name,$@,0,//,routed netlist with fill and tap cells)

$(HANDOFF_DIR)/$(DESIGN_TOP)_logic.v: $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $< $@
	$(call put_name,$@,0,//,routed netlist without fill and tap cells)

# Chains of the routed layout, for pattern generation: each chain's ports,
# length and inversion, and every register in shift order, from the tables
# of the level delivered: an ECO writes its own where a new register joins a
# chain.
$(HANDOFF_DIR)/$(DESIGN_TOP)_scan_%.tsv: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_REPORTS)/scan_$*.tsv $@
	$(call put_name,$@,0,#,scan $*)

# The same chains as a test-pattern tool reads them: signals, shift timing,
# the scan structures with the inversion at each register, and the load and
# setup procedures.
$(HANDOFF_DIR)/$(DESIGN_TOP)_scan.stil: $(HANDOFF_SOURCE)/6_final.odb scripts/scan_stil.py $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	python3 scripts/scan_stil.py --chains $(HANDOFF_REPORTS)/scan_chains.tsv --order $(HANDOFF_REPORTS)/scan_order.tsv \
	    --title "$(DESIGN_TOP) scan chains" --output $@
	$(call put_name,$@,1,//,scan chains)

$(HANDOFF_SETUP): $(FLOW_DIR)/setup.tcl $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $< $@
	$(call put_name,$@,3,#,platform setup script)

# =============================================================================
# Abstract and netlist with supplies
# =============================================================================
INPUTS_handoff_abstract = $(FLOW_DIR)/handoff_abstract.tcl $(FLOW_DIR)/handoff.mk $(STEP_FILES)

$(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v: private LOG_DIR = $(HANDOFF_WORK)/abstract

$(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v &: $(HANDOFF_SOURCE)/6_final.odb $(STAMP_DIR)/handoff_abstract.sum \
        $(HANDOFF_STAMP)
	$(call timed,handoff_abstract,RESULTS_DIR=$(HANDOFF_SOURCE) $(call PNR_STEP,handoff_abstract))
	$(call put_name,$(HANDOFF_LEF),1,#,abstract)
	$(call put_name,$(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v,0,//,routed netlist with supplies)

# =============================================================================
# Timing views and parasitics
# =============================================================================
# One session a corner, each from its own copy of the functional SDC without
# set_driving_cell, so that no arc of a view holds the slow library's driver.
INPUTS_handoff_views = $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/handoff.mk $(STEP_FILES)
HANDOFF_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_SUM    = $(firstword $(shell sha256sum $(HANDOFF_RULES) 2>/dev/null))
HANDOFF_RULES_NOTE   = // extracted with rcx_patterns.rules of the ASAP7 platform (sha256 $(HANDOFF_RULES_SUM)), \
                       the one rule set of the kit, for every corner
CORNER_NAME_ss       = SS
CORNER_NAME_tt       = TT
CORNER_NAME_ff       = FF

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: private LOG_DIR = $(HANDOFF_WORK)/$*

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef &: \
        $(HANDOFF_SOURCE)/6_final.odb $(STAMP_DIR)/handoff_views.sum $(HANDOFF_STAMP)
	@mkdir -p $(LOG_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $(DESIGN_SDC) > $(LOG_DIR)/func.sdc
	$(call timed,handoff_$*,RESULTS_DIR=$(HANDOFF_SOURCE) DESIGN_SDC=$(LOG_DIR)/func.sdc HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" $(call PNR_STEP,handoff_views))
	$(call put_name,$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.lib,1,/*,timing view at $(CORNER_NAME_$*), */)
	$(call put_name,$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef,1,//,parasitics for $(CORNER_NAME_$*))
	sed -i '2a $(HANDOFF_RULES_NOTE)' $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef

# =============================================================================
# Clock arrival
# =============================================================================
# The delivered SDC names the arrival at the register from which the block's
# SDC counts its budgets. OpenSTA reads the delivered netlist and parasitics of
# each corner with the functional SDC, so that it picks the register and times
# its arrival as the sign-off timer does.
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit
INPUTS_handoff_arrival = $(FLOW_DIR)/handoff_arrival.tcl $(FLOW_DIR)/handoff_load.tcl $(FLOW_DIR)/handoff.mk $(DESIGN_SDC)

# $(call handoff_sta,CORNER,SDC,SCRIPT,VARIABLE=FILE,LOG) runs SCRIPT in OpenSTA
# on the delivered views of CORNER under SDC.
define handoff_sta
	DESIGN_SDC=$(2) HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1))" $(4) \
	    $(HANDOFF_STA) $(FLOW_DIR)/$(3) > $(5) 2>&1 || { grep -v 1212 $(5) | tail -5; false; }
endef

$(HANDOFF_WORK)/%/clock_arrival.txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP).v \
        $(STAMP_DIR)/handoff_arrival.sum
	@mkdir -p $(@D)
	$(call handoff_sta,$*,$(DESIGN_SDC),handoff_arrival.tcl,HANDOFF_ARRIVAL_FILE=$@,$(@D)/arrival.log)
	@cat $@

# =============================================================================
# Standalone SDC
# =============================================================================
# The port budgets are written as numbers against the clock port, from the
# clock arrival that each corner's session measured.
INPUTS_handoff_sdc = $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff.mk $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(HANDOFF_LEF) $(HANDOFF_ARRIVAL) $(STAMP_DIR)/handoff_sdc.sum \
        $(HANDOFF_STAMP)
	tclsh $(FLOW_DIR)/handoff_sdc.tcl $< $(HANDOFF_LEF) \
	    "$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_WORK)/$(corner)/clock_arrival.txt)" \
	    $@ "$(HANDOFF_RELEASE)" "$(HANDOFF_RUN)" "$(HANDOFF_COMMIT)"

# =============================================================================
# Manifest
# =============================================================================
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.tsv

view.gds  = GDS
view.lef  = LEF
view.lib  = Liberty
view.spef = SPEF
view.sdc  = SDC
view.v    = netlist
view.tcl  = setup script
view.tsv  = scan chains
view.stil = scan chains
view_of   = $(view$(suffix $(1)))

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	@printf 'view\tfile\trelease\trun\tcommit\tsha256\n' > $@.new
	@$(foreach file,$(HANDOFF_VIEWS),printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$(call view_of,$(file))" $(notdir $(file)) \
	    "$(HANDOFF_RELEASE)" "$(HANDOFF_RUN)" "$(HANDOFF_COMMIT)" $$(sha256sum $(file) | cut -d' ' -f1) >> $@.new &&) true
	@mv $@.new $@
	@cat $@

# =============================================================================
# Checks
# =============================================================================
# The delivered folder is read back by OpenROAD: manifest and checksums, the
# names in every view, the SDC free of the sign-off environment, the abstract's
# pins, supplies and keep-out, each Liberty view, and each SDC and SPEF on the
# netlist. Neither target builds the views. The second target adds a source
# line to the functional SDC and a blockage in the keep-out to a copy of the
# folder, and passes only if the check fails on those and on their checksums.
HANDOFF_BAD   = $(HANDOFF_WORK)/bad
HANDOFF_CHECK = HANDOFF_CHECK_PLAN=$(REPORTS_DIR)/floorplan.txt \
                openroad -exit -no_init -threads $(THREADS) $(FLOW_DIR)/handoff_check.tcl

handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@set -o pipefail; HANDOFF_CHECK_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_WORK)/check.log \
	    | grep -E '^(PASS|FAIL|handoff check)'

handoff-check-fails:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$file) $(HANDOFF_BAD)/; done
	@rm $(HANDOFF_BAD)/$(DESIGN_TOP)_func.sdc $(HANDOFF_BAD)/$(DESIGN_TOP).lef
	@{ cat $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_BAD)/$(DESIGN_TOP)_func.sdc
	@awk '{ print } /^ *OBS/ { blocked = 1 } blocked && /LAYER M1 ;/ && !done { print "     RECT  290 190 294 197 ;"; done = 1 }' \
	    $(HANDOFF_DIR)/$(DESIGN_TOP).lef > $(HANDOFF_BAD)/$(DESIGN_TOP).lef
	@HANDOFF_CHECK_DIR=$(HANDOFF_BAD) $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|handoff check)' $(HANDOFF_WORK)/check_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'func.sdc line .* leans on the sign-off environment' $(HANDOFF_WORK)/check_bad.log \
	    && grep -q 'blockage on M1 enters the keep-out' $(HANDOFF_WORK)/check_bad.log \
	    && grep -q '$(DESIGN_TOP)_func.sdc differs from its checksum' $(HANDOFF_WORK)/check_bad.log \
	    && grep -q '$(DESIGN_TOP).lef differs from its checksum' $(HANDOFF_WORK)/check_bad.log; then \
	    echo "handoff check found the faults of the bad copy"; \
	else \
	    echo "handoff check missed the faults of the bad copy (exit $$status)"; false; \
	fi

# =============================================================================
# Port slack under the delivered SDC
# =============================================================================
# Each port's worst slack on the final layout under the block's functional SDC
# and under the delivered one, on the delivered netlist and parasitics, in one
# OpenSTA session a corner and SDC. The table gives setup at SS and hold at FF,
# where the delivered defaults apply. Neither target builds the views, and each
# table is made again when the content of the SDC or of a view changes.
HANDOFF_TIMING = $(HANDOFF_WORK)/timing
PORT_SLACK     = $(foreach corner,ss ff,$(foreach sdc,block delivered,$(HANDOFF_TIMING)/$(corner)_$(sdc).tsv))
SDC_block      = $(DESIGN_SDC)
SDC_delivered  = $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc

INPUTS_handoff_timing = $(FLOW_DIR)/handoff_timing.tcl $(FLOW_DIR)/handoff_load.tcl $(SDC_block) $(SDC_delivered) \
                        $(HANDOFF_NETLIST) $(HANDOFF_SPEF)

$(HANDOFF_TIMING)/%.tsv: $(STAMP_DIR)/handoff_timing.sum
	@mkdir -p $(@D)
	$(call handoff_sta,$(firstword $(subst _, ,$*)),$(SDC_$(lastword $(subst _, ,$*))),handoff_timing.tcl,\
	    HANDOFF_SLACK_FILE=$@,$(@D)/$*.log)

handoff-timing: $(PORT_SLACK)
	python3 scripts/compare_port_slack.py $(HANDOFF_TIMING)

# =============================================================================
# Targets
# =============================================================================
handoff: $(HANDOFF_MANIFEST)
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIB)
handoff-spef: $(HANDOFF_SPEF)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-sdc: $(HANDOFF_SDC)
handoff-scan: $(HANDOFF_SCAN)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc handoff-scan handoff-check \
        handoff-check-fails handoff-timing
