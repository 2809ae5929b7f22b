# -----------------------------------------------------------------------------
# cts_repair.tcl : timing repair after the tree and legal placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
set ::clock_tree_built 1
load_stage 4_2_scan_order
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)

# The tree is routed on M5 and above, and reading the SDC resets the clock
# wire, so its estimate is set again.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================
# Mean arrival at the registers, against which the ports are timed, and the
# earliest and latest arrival at any clock pin
set timing  $reports/4_3_cts_timing.txt
set channel [open $timing w]
report_corners $channel "before repair"

# =============================================================================
# Repair
# =============================================================================
# Margins of the clock-tree stage (Luque-ARS Specification, section 5.6)
repair_timing -setup -setup_margin 10
repair_hold 0

# =============================================================================
# Legal placement
# =============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Final reports
# =============================================================================
estimate_parasitics -placement
report_corners $channel "after repair"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1  >> $timing
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1  >> $timing
report_arrivals $reports/4_3_cts_clock.txt
report_design_area                                                               > $reports/4_3_cts_area.txt

save_stage 4_3_cts
