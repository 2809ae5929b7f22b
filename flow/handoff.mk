# -----------------------------------------------------------------------------
# handoff.mk : block views for the integrator
# -----------------------------------------------------------------------------
# Included by the Makefile after backend.mk, whose routed results it reads.

# =============================================================================
# Folders and views
# =============================================================================
HANDOFF_DIR     ?= $(RESULTS_DIR)/handoff
HANDOFF_WORK    ?= $(RESULTS_DIR)/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
export HANDOFF_DIR

HANDOFF_GDS     = $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LEF     = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v
HANDOFF_LIB     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SPEF    = $(HANDOFF_LIB:.lib=.spef)
HANDOFF_SDC     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)

# Libraries of each corner. The SRAM has a typical view only, which serves
# all three.
HANDOFF_LIBERTY_ss = $(LIBERTY_FILES)
HANDOFF_LIBERTY_tt = $(subst _SS_,_TT_,$(LIBERTY_FILES))
HANDOFF_LIBERTY_ff = $(subst _SS_,_FF_,$(LIBERTY_FILES))

# =============================================================================
# Copies
# =============================================================================
$(HANDOFF_GDS): $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(RESULTS_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Abstract and netlist with supplies
# =============================================================================
INPUTS_handoff_abstract = $(FLOW_DIR)/handoff_abstract.tcl $(FLOW_DIR)/handoff.mk $(STEP_FILES)

$(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v: private LOG_DIR = $(HANDOFF_WORK)/abstract

$(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v &: $(RESULTS_DIR)/6_final.odb $(STAMP_DIR)/handoff_abstract.sum
	$(call timed,handoff_abstract,$(call PNR_STEP,handoff_abstract))

# =============================================================================
# Timing views and parasitics
# =============================================================================
# One session a corner, each from its own copy of the functional SDC without
# set_driving_cell, so that no arc of a view holds the slow library's driver.
INPUTS_handoff_views = $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/handoff.mk $(STEP_FILES)

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: private LOG_DIR = $(HANDOFF_WORK)/$*

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(RESULTS_DIR)/6_final.odb $(STAMP_DIR)/handoff_views.sum
	@mkdir -p $(LOG_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $(DESIGN_SDC) > $(LOG_DIR)/func.sdc
	$(call timed,handoff_$*,DESIGN_SDC=$(LOG_DIR)/func.sdc HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" $(call PNR_STEP,handoff_views))

# =============================================================================
# Targets
# =============================================================================
handoff: handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIB)
handoff-spef: $(HANDOFF_SPEF)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-sdc: $(HANDOFF_SDC)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc
