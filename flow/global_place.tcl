# -----------------------------------------------------------------------------
# global_place.tcl : first timing-driven global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage 2_5_scan_swap
set plan [read_plan]
source $::env(FLOW_DIR)/lane_regions.tcl

# =============================================================================
# Placement
# =============================================================================
global_placement -timing_driven -routability_driven -density 0.62

# =============================================================================
# Checks
# =============================================================================
check_constraints
check_macros [dict get $plan keepout_um]
check_supplies 1

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_1_global_timing.txt
report_tns -digits 1             >> $reports/3_1_global_timing.txt

save_stage 3_1_global
