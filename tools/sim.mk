# -----------------------------------------------------------------------------
# sim.mk : simulator command lines of the own checks
# -----------------------------------------------------------------------------
# Kept apart from tools.mk, which is an input of the synthesis step, so that a
# new check does not redo synthesis.

# =============================================================================
# Reset check
# =============================================================================
# $(call RESET_XCHECK,LIST) runs the reset testbench on the files of LIST.
# A netlist runs without the cells' timing paths and checks.
XRESET_THREADS    ?= 2
RESET_XCHECK       = $(SIM_RUN) -f $(1) --top reset_xcheck_tb --seed 1 --threads $(XRESET_THREADS) \
                     --build-threads $(XRESET_THREADS)
RESET_XCHECK_GATES = $(call RESET_XCHECK,$(1)) -nospecify

# =============================================================================
# Scan shift
# =============================================================================
# $(SCAN_SIM) LIST runs the scan shift bench on a gate netlist. The cells'
# specify blocks are left out, so the netlist runs with zero delay from X.
SCAN_SIM = $(SIM_RUN) -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
           --top scan_flush_tb -f

# =============================================================================
# Divided clock check
# =============================================================================
# $(call CFG_CLOCK_SIM,LIST) runs the clk_cfg edge testbench on the files of
# LIST, and CFG_CLOCK_GATES runs it on a gate netlist without the cells'
# timing paths, with the netlist's names for the signals that it watches.
CFG_CLOCK_THREADS ?= 2
CFG_CLOCK_SIM      = $(SIM_RUN) -f $(1) --top cfg_clock_tb --seed 1 --threads $(CFG_CLOCK_THREADS) \
                     --build-threads $(CFG_CLOCK_THREADS)
CFG_CLOCK_GATES    = $(call CFG_CLOCK_SIM,$(1)) -nospecify +define+NETLIST
