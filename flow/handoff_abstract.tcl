# -----------------------------------------------------------------------------
# handoff_abstract.tcl : abstract LEF and netlist with supplies
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $results/6_final.odb

# =============================================================================
# Abstract
# =============================================================================
# Every layer in use is blocked over the whole die, so the top reaches the
# block only at its pins and routes nothing across it.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# =============================================================================
# Netlist with supplies
# =============================================================================
# Same instances as the final netlist, without taps and fillers
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $handoff/${top}_pg.v
