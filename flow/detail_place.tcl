# -----------------------------------------------------------------------------
# detail_place.tcl : port buffers, design repair and legal placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage 3_2_scan_stitch
set plan [read_plan]

# =============================================================================
# Repair
# =============================================================================
estimate_parasitics -placement
buffer_ports
repair_design

# =============================================================================
# Legal placement
# =============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Checks and reports
# =============================================================================
check_constraints
check_macros [dict get $plan keepout_um]
check_supplies 0

estimate_parasitics -placement
set timing $reports/3_3_detail_timing.txt
report_worst_slack -max -digits 1                                   > $timing
report_tns -digits 1                                               >> $timing
report_worst_slack -min -digits 1                                  >> $timing
report_checks -path_delay max -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1  >> $timing
report_design_area                                                  > $reports/3_3_detail_area.txt

save_stage 3_3_detail

# Netlist of the placed chains, for the scan shift check
write_verilog $results/3_3_detail.v
