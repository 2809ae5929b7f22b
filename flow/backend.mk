# -----------------------------------------------------------------------------
# backend.mk : clock tree, routing, ECO, fill, GDS and picture
# -----------------------------------------------------------------------------
# Included by the Makefile, whose variables, stamps and timing it uses.

# =============================================================================
# Corners
# =============================================================================
# Setup is repaired and reported at the slow corner, hold at the fast one. The
# SRAM has a typical view only, which serves both.
SLOW_LIBERTY_FILES = $(LIBERTY_FILES)
FAST_LIBERTY_FILES = $(subst _SS_,_FF_,$(LIBERTY_FILES))
export SLOW_LIBERTY_FILES FAST_LIBERTY_FILES

BACKEND_FILES = $(STEP_FILES) $(FLOW_DIR)/backend.mk

# =============================================================================
# Clock tree
# =============================================================================
INPUTS_cts = $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/timing_reports.tcl $(BACKEND_FILES)

$(RESULTS_DIR)/4_1_tree.odb: $(RESULTS_DIR)/3_3_detail.odb $(STAMP_DIR)/cts.sum
	$(call timed,cts,$(call PNR_STEP,cts))

# The chains are stitched again once each register's clock leaf is known, and
# timing is repaired on that order.
INPUTS_scan_order = $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/scan_cells.tcl $(BACKEND_FILES)

$(RESULTS_DIR)/4_2_scan_order.odb: $(RESULTS_DIR)/4_1_tree.odb $(STAMP_DIR)/scan_order.sum
	$(call timed,scan_order,$(call PNR_STEP,scan_order))

INPUTS_cts_repair = $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/timing_reports.tcl $(BACKEND_FILES)

$(RESULTS_DIR)/4_3_cts.odb: $(RESULTS_DIR)/4_2_scan_order.odb $(STAMP_DIR)/cts_repair.sum
	$(call timed,cts_repair,$(call PNR_STEP,cts_repair))

# =============================================================================
# Routing
# =============================================================================
INPUTS_global_route = $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/timing_reports.tcl $(BACKEND_FILES)

$(RESULTS_DIR)/5_1_global_route.odb: $(RESULTS_DIR)/4_3_cts.odb $(STAMP_DIR)/global_route.sum
	$(call timed,global_route,$(call PNR_STEP,global_route))

INPUTS_detail_route = $(FLOW_DIR)/detail_route.tcl $(BACKEND_FILES)

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_global_route.odb $(STAMP_DIR)/detail_route.sum
	$(call timed,detail_route,$(call PNR_STEP,detail_route))

# =============================================================================
# ECO
# =============================================================================
INPUTS_eco = $(FLOW_DIR)/eco.tcl $(BACKEND_FILES)

# The routing step writes its parasitics beside its database.
$(RESULTS_DIR)/5_2_route.spef: $(RESULTS_DIR)/5_2_route.odb

$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route.spef $(STAMP_DIR)/eco.sum
	$(call timed,eco,$(call PNR_STEP,eco))

# =============================================================================
# Fill and final views
# =============================================================================
INPUTS_finish = $(FLOW_DIR)/finish.tcl $(BACKEND_FILES)

# The step writes the database, DEF and netlists together, so the GDS follows a
# new DEF in the same make run.
$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final_routed.v &: \
        $(RESULTS_DIR)/5_3_eco.odb $(STAMP_DIR)/finish.sum
	$(call timed,finish,$(call PNR_STEP,finish))

# =============================================================================
# GDS
# =============================================================================
# Cells stay instances of the platform's cell layouts. The SRAMs have no
# layout and stay empty cells, which are read as black boxes by their pins.
INPUTS_gds = scripts/gds.py $(FLOW_DIR)/backend.mk

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(STAMP_DIR)/gds.sum
	$(call timed,gds,$(PYTHON_EXE) scripts/gds.py --def $(RESULTS_DIR)/6_final.def \
	    --platform $(PLATFORM_DIR) --output $@ > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; false))

# =============================================================================
# Picture
# =============================================================================
# The router draws nothing, so OpenROAD draws the picture from the DEF.
PICTURE_DEF ?= $(RESULTS_DIR)/6_final.def
INPUTS_picture = $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/backend.mk

$(REPORTS_DIR)/layout.png: $(PICTURE_DEF) $(STAMP_DIR)/picture.sum
	$(call timed,picture,PICTURE_DEF=$(PICTURE_DEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) -log $(LOG_DIR)/picture.log $(FLOW_DIR)/picture.tcl > /dev/null)

# =============================================================================
# Targets
# =============================================================================
cts: $(RESULTS_DIR)/4_3_cts.odb
groute: $(RESULTS_DIR)/5_1_global_route.odb
route: $(RESULTS_DIR)/5_2_route.odb
eco: $(RESULTS_DIR)/5_3_eco.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
picture: $(REPORTS_DIR)/layout.png

.PHONY: cts groute route eco final gds picture
