# -----------------------------------------------------------------------------
# Makefile : synthesis, floorplan, placement and checks of luque_ars
# -----------------------------------------------------------------------------
# The tools' own command lines are in tools/tools.mk (see tools/README.rst).

SHELL := /bin/bash

# =============================================================================
# Design and folders
# =============================================================================
DESIGN_TOP    := luque_ars
THREADS       ?= 8
BUILD_DIR     := build
# The machine's flow and kit, where the environment does not name them
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
PYTHON_EXE    ?= /opt/eda/bin/python3
PLATFORM_SRC  ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR  := $(BUILD_DIR)/platform/asap7
RESULTS_DIR   := $(BUILD_DIR)/$(DESIGN_TOP)
REPORTS_DIR   := $(RESULTS_DIR)/reports
LOG_DIR       := $(RESULTS_DIR)/logs
SYNTH_DIR     := $(RESULTS_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/1_synth.v
FLOW_DIR      := flow
DESIGN_SDC    := constraints/func.sdc
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_SOURCES = $(RTL_FILES)

# Slow-corner views of every cell kind in the netlists
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_FILES  = $(sort $(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib) \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz) \
                 $(LIB_DIR)/fakeram_256x128.lib

# The equivalence check takes the netlist of the last ci-flow step.
EQUIV_STAGE    ?= 3_1_global
EQUIV_STAGE_DB := $(RESULTS_DIR)/$(EQUIV_STAGE).odb

export FLOW_HOME PDK_ROOT PYTHON_EXE DESIGN_TOP THREADS PLATFORM_DIR RESULTS_DIR REPORTS_DIR SYNTH_DIR SYNTH_NETLIST FLOW_DIR DESIGN_SDC DESIGN_SOURCES
export OMP_NUM_THREADS := $(THREADS)

include tools/tools.mk
include tools/sim.mk
include tools/eco.mk

# =============================================================================
# Content stamps
# =============================================================================
# A step depends on a stamp that holds the checksums of its source inputs. The
# stamp is rewritten only when a checksum changes, so a fresh checkout with new
# file dates redoes nothing that is already built, and an edited file redoes
# its step and every step after it.
STAMP_DIR := $(RESULTS_DIR)/stamps

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

.PRECIOUS: $(STAMP_DIR)/%.sum

# Each step's wall time goes to a file of its own beside its log, in the
# folder that a third argument names, if any.
timed = mkdir -p $(or $(3),$(LOG_DIR)) $(REPORTS_DIR) && start=$$(date +%s) && $(2) && \
        echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(or $(3),$(LOG_DIR))/$(1).time

STEP_FILES = $(FLOW_DIR)/design.tcl $(DESIGN_SDC)

# =============================================================================
# Platform
# =============================================================================
INPUTS_platform = $(FLOW_DIR)/setup.tcl

$(PLATFORM_DIR)/.copied: $(STAMP_DIR)/platform.sum
	tclsh $(FLOW_DIR)/setup.tcl $(PLATFORM_SRC) $(PLATFORM_DIR)
	touch $@

# =============================================================================
# Synthesis
# =============================================================================
# The platform copy is shared by every results folder, so synthesis follows the
# content of its script rather than the copy's date.
INPUTS_synth = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(DESIGN_SDC) $(FLOW_DIR)/setup.tcl

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum | $(PLATFORM_DIR)/.copied
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call timed,synthesis,$(SYNTH_RUN) > $(LOG_DIR)/synthesis.log 2>&1 || (tail -20 $(LOG_DIR)/synthesis.log; false))

# =============================================================================
# Floorplan to detailed placement
# =============================================================================
INPUTS_floorplan = $(FLOW_DIR)/floorplan.tcl $(STEP_FILES)

$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(STAMP_DIR)/floorplan.sum
	$(call timed,floorplan,$(call PNR_STEP,floorplan))

INPUTS_macros = $(FLOW_DIR)/macros.tcl $(STEP_FILES)

$(RESULTS_DIR)/2_2_macros.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(STAMP_DIR)/macros.sum
	$(call timed,macros,$(call PNR_STEP,macros))

INPUTS_pins = $(FLOW_DIR)/pins.tcl $(STEP_FILES)

$(RESULTS_DIR)/2_3_pins.odb: $(RESULTS_DIR)/2_2_macros.odb $(STAMP_DIR)/pins.sum
	$(call timed,pins,$(call PNR_STEP,pins))

INPUTS_power = $(FLOW_DIR)/power.tcl $(STEP_FILES)

$(RESULTS_DIR)/2_4_power.odb: $(RESULTS_DIR)/2_3_pins.odb $(STAMP_DIR)/power.sum
	$(call timed,power,$(call PNR_STEP,power))

INPUTS_scan_swap = $(FLOW_DIR)/scan_swap.tcl $(STEP_FILES)

$(RESULTS_DIR)/2_5_scan_swap.odb: $(RESULTS_DIR)/2_4_power.odb $(STAMP_DIR)/scan_swap.sum
	$(call timed,scan_swap,$(call PNR_STEP,scan_swap))

INPUTS_global_place = $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/lane_regions.tcl $(FLOW_DIR)/checks.tcl $(STEP_FILES)

$(RESULTS_DIR)/3_1_global.odb: $(RESULTS_DIR)/2_5_scan_swap.odb $(STAMP_DIR)/global_place.sum
	$(call timed,global_place,$(call PNR_STEP,global_place))

INPUTS_scan_stitch = $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_cells.tcl $(STEP_FILES)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(RESULTS_DIR)/3_1_global.odb $(STAMP_DIR)/scan_stitch.sum
	$(call timed,scan_stitch,$(call PNR_STEP,scan_stitch))

INPUTS_detail_place = $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/checks.tcl $(STEP_FILES)

$(RESULTS_DIR)/3_3_detail.odb: $(RESULTS_DIR)/3_2_scan_stitch.odb $(STAMP_DIR)/detail_place.sum
	$(call timed,detail_place,$(call PNR_STEP,detail_place))

# =============================================================================
# Targets
# =============================================================================
synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/2_5_scan_swap.odb
place: $(RESULTS_DIR)/3_3_detail.odb

# Through global placement. The steps stop on an untimed endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
ci-flow: $(RESULTS_DIR)/3_1_global.odb

# The target equivalence, in the tools' include, proves the last netlist of
# ci-flow against the RTL.

# Constraints and taps of the placed design, before routing
EARLY_DEF ?= $(RESULTS_DIR)/3_1_global.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) --early $(EARLY_DEF)

# The whole sign-off of each final layout, then every own check. At about
# 120,000 cells the command needs about 20 GB at four jobs. SIGNOFF_FLAGS
# passes --record or --release. The own checks run
# whatever its verdict, and the target fails if either fails.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS    = checks check-scan check-scan-fails check-reset-netlist check-cfg-clock-netlists \
                check-hold-buffers check-hold-buffers-fails

# The layout of the main line, and a functional ECO on it while one is open
# (flow/functional_eco.mk), are signed off one after the other, each with its
# own checks.
SIGNOFF_LEVELS ?= release $(if $(wildcard eco/*.patch),eco)

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff-release: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(REPORTS_DIR)
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(REPORTS_DIR)/signoff.txt; \
	verdict=$${PIPESTATUS[0]}; \
	$(MAKE) -k $(OWN_CHECKS); own=$$?; \
	echo "sign-off exit $$verdict, own checks exit $$own"; \
	[ $$verdict -eq 0 ] && [ $$own -eq 0 ]

$(RESULTS_DIR)/3_1_global.def: $(RESULTS_DIR)/3_1_global.odb
$(RESULTS_DIR)/3_3_detail.def $(RESULTS_DIR)/3_3_detail.v: $(RESULTS_DIR)/3_3_detail.odb

# Floorplan and scan targets of the placed design. The second target runs the
# same check on a small bad case and passes only if the check fails there.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef
checks: check-floorplan check-floorplan-fails check-read-wires check-read-wires-fails check-netlist \
        check-netlist-fails check-reset check-reset-fails check-cfg-clock check-cfg-clock-fails

# SLVT share, the withdrawn SRAM and the gated share of each unit, in every
# netlist built so far. The second target passes only if the check fails on a
# small bad netlist, on each of the three and on unit u_bad alone.
CHECK_NETLIST = python3 scripts/check_netlist.py

check-netlist: $(SYNTH_NETLIST)
	$(CHECK_NETLIST) $(SYNTH_NETLIST) $(wildcard $(RESULTS_DIR)/6_final.v)

check-netlist-fails:
	@mkdir -p $(REPORTS_DIR)
	@$(CHECK_NETLIST) tests/cases/netlist_bad/netlist.v > $(REPORTS_DIR)/check_netlist_bad.txt 2>&1; \
	status=$$?; cat $(REPORTS_DIR)/check_netlist_bad.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(REPORTS_DIR)/check_netlist_bad.txt) -eq 3 ] \
	    && grep -q '^FAIL .*: SLVT share' $(REPORTS_DIR)/check_netlist_bad.txt \
	    && grep -q '^FAIL .*: withdrawn SRAM' $(REPORTS_DIR)/check_netlist_bad.txt \
	    && grep -q '^FAIL .*: unit u_bad has 25.0% ' $(REPORTS_DIR)/check_netlist_bad.txt; then \
	    echo "check_netlist found the faults of the bad case"; \
	else \
	    echo "check_netlist missed the faults of the bad case (exit $$status)"; false; \
	fi

check-floorplan: $(RESULTS_DIR)/3_3_detail.def
	$(CHECK_FLOORPLAN) --def $(RESULTS_DIR)/3_3_detail.def --plan $(REPORTS_DIR)/floorplan.txt \
	    --chains $(REPORTS_DIR)/scan_chains.tsv

check-floorplan-fails: $(PLATFORM_DIR)/.copied
	@mkdir -p $(REPORTS_DIR)
	@$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/placed.def --plan tests/cases/floorplan_bad/floorplan.txt \
	    --chains tests/cases/floorplan_bad/scan_chains.tsv > $(REPORTS_DIR)/check_floorplan_bad.txt 2>&1; \
	status=$$?; cat $(REPORTS_DIR)/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(REPORTS_DIR)/check_floorplan_bad.txt; then \
	    echo "check_floorplan found the faults of the bad case"; \
	else \
	    echo "check_floorplan missed the faults of the bad case (exit $$status)"; false; \
	fi

# Read wires of every SRAM and the shelf's density, on the placed layout and on
# the final one once it is built. The second target passes only if the check
# fails on a small bad placement, naming bank 6 and the shelf and no more.
CHECK_READ_WIRES = python3 scripts/check_read_wires.py --lef-dir $(PLATFORM_DIR)/lef

check-read-wires: $(RESULTS_DIR)/3_3_detail.def
	$(CHECK_READ_WIRES) --def $(RESULTS_DIR)/3_3_detail.def $(addprefix --def ,$(wildcard $(RESULTS_DIR)/6_final.def))

check-read-wires-fails: $(PLATFORM_DIR)/.copied
	@mkdir -p $(REPORTS_DIR)
	@$(CHECK_READ_WIRES) --def tests/cases/read_wires_bad/placed.def > $(REPORTS_DIR)/check_read_wires_bad.txt 2>&1; \
	status=$$?; cat $(REPORTS_DIR)/check_read_wires_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL bank g_lane\[6\]' $(REPORTS_DIR)/check_read_wires_bad.txt \
	    && grep -q '^FAIL shelf' $(REPORTS_DIR)/check_read_wires_bad.txt \
	    && grep -q '^2 of 10 targets missed' $(REPORTS_DIR)/check_read_wires_bad.txt; then \
	    echo "check_read_wires found the faults of the bad case"; \
	else \
	    echo "check_read_wires missed the faults of the bad case (exit $$status)"; false; \
	fi

.PHONY: check-read-wires check-read-wires-fails

# Scan shift of every chain in the final netlist. Neither target rebuilds the
# layout, and a missing netlist or chain table fails the check. The second
# target leaves one register of chain 5 out of a copy of the netlist and
# passes only if the check fails on chain 5 alone.
SCAN_DIR     := $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_THREADS := 3
CHECK_SCAN    = python3 scripts/scan_flush.py --simulator "$(SCAN_SIM)" --chains $(REPORTS_DIR)/scan_chains.tsv \
                --cell-models $(PLATFORM_SRC)/verilog/stdcell \
                --models tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv

check-scan:
	$(CHECK_SCAN) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/final

check-scan-fails:
	@mkdir -p $(SCAN_DIR)
	@$(CHECK_SCAN) --netlist $(SCAN_NETLIST) --order $(REPORTS_DIR)/scan_order.tsv --bypass 5:700 \
	    --work $(SCAN_DIR)/bypassed > $(SCAN_DIR)/bypassed.txt 2>&1; \
	status=$$?; cat $(SCAN_DIR)/bypassed.txt; \
	if [ $$status -eq 1 ] && grep -q 'verdict FAIL, broken chains: 5$$' $(SCAN_DIR)/bypassed.txt; then \
	    echo "scan_flush found the bypassed register of chain 5"; \
	else \
	    echo "scan_flush missed the bypassed register of chain 5 (exit $$status)"; false; \
	fi

# Hold buffers of the final netlist by master, stage and sink, against the
# target of release 1.2. Neither target rebuilds the layout. The second target
# passes only if the count fails on a small netlist with three hold buffers
# against a limit of two.
HOLD_BUFFER_MAX := 5000
COUNT_HOLDS      = python3 scripts/count_hold_buffers.py --lef-dir $(PLATFORM_DIR)/lef

check-hold-buffers:
	@mkdir -p $(REPORTS_DIR)
	@$(COUNT_HOLDS) --build $(RESULTS_DIR) --max $(HOLD_BUFFER_MAX) > $(REPORTS_DIR)/hold_buffers.txt 2>&1; \
	status=$$?; sed -n '/^2\. /,/^Each stage/p' $(REPORTS_DIR)/hold_buffers.txt; tail -1 $(REPORTS_DIR)/hold_buffers.txt; \
	exit $$status

check-hold-buffers-fails: $(PLATFORM_DIR)/.copied
	@mkdir -p $(REPORTS_DIR)
	@$(COUNT_HOLDS) --build tests/cases/hold_bad --max 2 > $(REPORTS_DIR)/hold_buffers_bad.txt 2>&1; \
	status=$$?; tail -1 $(REPORTS_DIR)/hold_buffers_bad.txt; \
	if [ $$status -eq 1 ] && grep -qx 'hold buffers 3, at most 2: FAIL' $(REPORTS_DIR)/hold_buffers_bad.txt; then \
	    echo "count_hold_buffers found the three buffers of the bad case"; \
	else \
	    echo "count_hold_buffers missed the buffers of the bad case (exit $$status)"; false; \
	fi

.PHONY: check-hold-buffers check-hold-buffers-fails

# Four-state reset check. The testbench starts the block from unknown values
# and checks every ready, valid and phase output through each kind of reset.
# The second target removes one register reset from a copy of the RTL and
# passes only if the check fails and names that output. The third runs the
# testbench on the synthesized netlist.
XRESET_DIR      := $(BUILD_DIR)/xreset
XRESET_BENCH    := tb/models/fakeram_256x128.sv tb/reset_xcheck_tb.sv
XRESET_PASS     := reset_xcheck: 4 passed, 0 failed
XRESET_BAD      := tests/cases/reset_bad/cfg_bvalid_no_reset.patch
XRESET_BAD_FILE := rtl/cfg_regs.sv
XRESET_BAD_COPY := $(XRESET_DIR)/bad/$(notdir $(XRESET_BAD_FILE))
XRESET_BAD_NAME := cfg_bvalid
XRESET_TIMEOUT  := 900

# The kit's cell models are regular-Vt only, so the LVT and SLVT cells get
# renamed copies of them. Each user primitive is kept once, since every model
# file repeats them.
CELL_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
FIRST_PRIMITIVE = /^primitive/ { name = $$2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 } \
                  !skip { print } /^endprimitive/ { skip = 0 }
NO_PRIMITIVE    = /^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }

# Cell models of every Vt, shared by the gate-level runs of the own checks
GATE_MODELS = $(BUILD_DIR)/cells/cells.v

$(GATE_MODELS): $(PLATFORM_DIR)/.copied
	@test -n "$(CELL_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; false; }
	@mkdir -p $(dir $@)
	@{ cat $(CELL_MODELS) | awk '$(FIRST_PRIMITIVE)'; \
	   for vt in L SL; do cat $(CELL_MODELS) | awk '$(NO_PRIMITIVE)' | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; done; \
	 } > $@

xreset_result = status=$$?; grep -E '^reset_xcheck:| at cycle ' $(1) | head -40; \
	if [ $$status -eq 0 ] && grep -qx '$(XRESET_PASS)' $(1); then echo "reset check passed"; \
	else echo "reset check failed (exit $$status, log $(1))"; false; fi

check-reset:
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv $(XRESET_BENCH) > $(XRESET_DIR)/rtl.f
	@timeout $(XRESET_TIMEOUT) $(call RESET_XCHECK,$(XRESET_DIR)/rtl.f) > $(XRESET_DIR)/rtl.log 2>&1; \
	$(call xreset_result,$(XRESET_DIR)/rtl.log)

check-reset-fails:
	@rm -rf $(XRESET_DIR)/bad && mkdir -p $(XRESET_DIR)/bad
	@cp $(XRESET_BAD_FILE) $(XRESET_BAD_COPY)
	@patch -s $(XRESET_BAD_COPY) $(XRESET_BAD)
	@printf '%s\n' $(patsubst $(XRESET_BAD_FILE),$(XRESET_BAD_COPY),$(RTL_FILES)) tb/models/ICGx1_ASAP7_75t_R.sv \
	    $(XRESET_BENCH) > $(XRESET_DIR)/bad/bad.f
	@timeout $(XRESET_TIMEOUT) $(call RESET_XCHECK,$(XRESET_DIR)/bad/bad.f) > $(XRESET_DIR)/bad/bad.log 2>&1; \
	status=$$?; grep -E ' at cycle ' $(XRESET_DIR)/bad/bad.log | head -10; \
	if [ $$status -eq 1 ] && grep -q '$(XRESET_BAD_NAME) is [xz] at cycle' $(XRESET_DIR)/bad/bad.log; then \
	    echo "reset check found $(XRESET_BAD_NAME) unknown in the bad case"; \
	else \
	    echo "reset check missed $(XRESET_BAD_NAME) in the bad case (exit $$status)"; false; \
	fi

XRESET_NETLIST ?= $(SYNTH_NETLIST)

check-reset-netlist: $(SYNTH_NETLIST) $(GATE_MODELS)
	@rm -rf $(XRESET_DIR)/gates && mkdir -p $(XRESET_DIR)/gates
	@printf '%s\n' $(XRESET_NETLIST) $(GATE_MODELS) $(XRESET_BENCH) > $(XRESET_DIR)/gates/gates.f
	@timeout $(XRESET_TIMEOUT) $(call RESET_XCHECK_GATES,$(XRESET_DIR)/gates/gates.f) > $(XRESET_DIR)/gates/gates.log 2>&1; \
	$(call xreset_result,$(XRESET_DIR)/gates/gates.log)

.PHONY: check-reset check-reset-fails check-reset-netlist

# Divided clock check. The testbench drives the reset sequences of the
# specification, section 2.4, and fails where a clk_cfg edge that finds
# cfg_rst low follows the edge before by less than two clk_core periods. It
# runs on the RTL, and on the synthesized and final netlists. The last target
# runs it on a copy of the RTL without the divider's hold term, which must
# fail at the power-on with both inputs released together.
CFG_CLOCK_DIR     := $(BUILD_DIR)/cfg_clock
CFG_CLOCK_BENCH   := tb/cfg_clock_tb.sv
CFG_CLOCK_MODELS  := tb/models/fakeram_256x128.sv
CFG_CLOCK_TIMEOUT := 900
CFG_CLOCK_FAILING := CFG CLOCK FAIL power_on.offset+0.phase0
CFG_CLOCK_BAD     := tests/cases/cfg_clock_bad/divider_without_hold.patch

# $(call cfg_clock_run,NAME,FILES,COMMAND) writes the list, runs the testbench
# in its own folder and passes on its last line.
cfg_clock_run = rm -rf $(CFG_CLOCK_DIR)/$(1) && mkdir -p $(CFG_CLOCK_DIR)/$(1) && \
	printf '%s\n' $(abspath $(2)) > $(CFG_CLOCK_DIR)/$(1)/files.f && cd $(CFG_CLOCK_DIR)/$(1) && \
	timeout $(CFG_CLOCK_TIMEOUT) $(call $(3),files.f) > run.log 2>&1; status=$$?; \
	grep -E '^CFG CLOCK (FAIL|[0-9])' run.log | head -20; tail -1 run.log

check-cfg-clock:
	@$(call cfg_clock_run,rtl,$(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv $(CFG_CLOCK_MODELS) \
	    $(CFG_CLOCK_BENCH),CFG_CLOCK_SIM); \
	[ $$status -eq 0 ] && tail -1 run.log | grep -qx 'CFG CLOCK PASS'

check-cfg-clock-netlists: $(SYNTH_NETLIST) $(RESULTS_DIR)/6_final.v $(GATE_MODELS)
	@$(call cfg_clock_run,synth,$(SYNTH_NETLIST) $(GATE_MODELS) $(CFG_CLOCK_MODELS) $(CFG_CLOCK_BENCH),CFG_CLOCK_GATES); \
	[ $$status -eq 0 ] && tail -1 run.log | grep -qx 'CFG CLOCK PASS'
	@$(call cfg_clock_run,final,$(RESULTS_DIR)/6_final.v $(GATE_MODELS) $(CFG_CLOCK_MODELS) $(CFG_CLOCK_BENCH),CFG_CLOCK_GATES); \
	[ $$status -eq 0 ] && tail -1 run.log | grep -qx 'CFG CLOCK PASS'

check-cfg-clock-fails:
	@rm -rf $(CFG_CLOCK_DIR)/bad_rtl && mkdir -p $(CFG_CLOCK_DIR)/bad_rtl
	@cp --parents $(RTL_FILES) $(CFG_CLOCK_DIR)/bad_rtl
	@patch -s -p1 -d $(CFG_CLOCK_DIR)/bad_rtl < $(CFG_CLOCK_BAD)
	@$(call cfg_clock_run,bad,$(addprefix $(CFG_CLOCK_DIR)/bad_rtl/,$(RTL_FILES)) tb/models/ICGx1_ASAP7_75t_R.sv \
	    $(CFG_CLOCK_MODELS) $(CFG_CLOCK_BENCH),CFG_CLOCK_SIM); \
	if [ $$status -eq 1 ] && grep -q '^$(CFG_CLOCK_FAILING) ' run.log; then \
	    echo "the clk_cfg check fails without the hold term at the power-on with both inputs released together"; \
	else \
	    echo "the clk_cfg check missed the failing case without the hold term (exit $$status)"; false; \
	fi

.PHONY: check-cfg-clock check-cfg-clock-netlists check-cfg-clock-fails

# Clock tree, routing and the final views
-include flow/backend.mk
-include flow/functional_eco.mk
-include flow/handoff.mk

# =============================================================================
# Unit picture
# =============================================================================
# The layout of PICTURE_DEF without wires, its cells coloured by unit, with the
# SRAM row, shelves, keep-out and pins. Logic that the flat netlist names by
# number takes the unit of the nearest named cells on its nets.
UNITS_PICTURE       := $(REPORTS_DIR)/layout_units.png
UNITS_PICTURE_WIDTH ?= 640
INPUTS_picture_units = scripts/unit_picture.py scripts/layout_reader.py

$(UNITS_PICTURE): $(PICTURE_DEF) $(STAMP_DIR)/picture_units.sum | $(PLATFORM_DIR)/.copied
	$(call timed,picture_units,$(PYTHON_EXE) scripts/unit_picture.py --def $(PICTURE_DEF) \
	    --lef-dir $(PLATFORM_DIR)/lef --width $(UNITS_PICTURE_WIDTH) --output $@)

picture-units: $(UNITS_PICTURE)

.PHONY: picture-units

# =============================================================================
# Continuous integration and protocol models
# =============================================================================
# The CI steps, each counted; the last line is "ci: N passed, M failed".
ci:
	bash scripts/ci.sh

# The protocol models run outside CI; they take several minutes each.
model:
	bash models/run.sh

STEPS = synthesis floorplan macros pins power scan_swap global_place scan_stitch detail_place
stage-times:
	@for step in $(STEPS); do cat $(LOG_DIR)/$$step.time 2>/dev/null || echo "$$step not run"; done

clean:
	rm -rf $(RESULTS_DIR)

.PHONY: FORCE ci model signoff signoff-release check-netlist check-netlist-fails check-scan check-scan-fails synth floorplan place ci-flow early checks check-floorplan check-floorplan-fails stage-times clean
