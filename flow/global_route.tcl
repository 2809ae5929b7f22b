# -----------------------------------------------------------------------------
# global_route.tcl : global routes, antennas and timing on their wires
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
set ::clock_tree_built 1
load_stage 4_3_cts
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)

# =============================================================================
# Global routes
# =============================================================================
# Signals stay on M2 to M7, and M8 and M9 carry the supplies alone.
global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose

# =============================================================================
# Repair on global routes
# =============================================================================
# The SDC is read again so that the port budgets count from the mean clock
# arrival on the routes. The nets that repair and legalization touch are
# routed again.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
set timing  $reports/5_1_global_route_timing.txt
set channel [open $timing w]
report_corners $channel "before repair"
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold 0
detailed_placement
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================
set antennas [check_antennas -report_file $reports/5_1_global_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $reports/5_1_global_route_antennas.txt]
}

# =============================================================================
# Timing on global routes
# =============================================================================
estimate_parasitics -global_routing
report_corners $channel "after repair"
# Both routes stop on any overflow, so reaching this point means none is left.
puts $channel "overflow            0"
puts $channel "antenna violations  $antennas"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1  >> $timing
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1  >> $timing
report_clock_skew -digits 1                                                      > $reports/5_1_global_route_clock.txt

save_stage 5_1_global_route
