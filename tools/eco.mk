# -----------------------------------------------------------------------------
# eco.mk : router command line of the functional ECO
# -----------------------------------------------------------------------------
# Kept apart from tools.mk, which is an input of the release's synthesis, so
# that the released layout is not built again.

# $(call PNR_STEP_IN,name,folder) runs flow/name.tcl with its log in folder.
PNR_STEP_IN = $(PNR_TOOL) -exit -no_init -threads $(THREADS) -log $(2)/$(1).log flow/$(1).tcl
