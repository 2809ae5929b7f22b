# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on the tracks and its violations
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)

# =============================================================================
# Detailed routes
# =============================================================================
# The thread count is the session's, set from THREADS.
set violations_file $reports/5_2_route_violations.rpt
detailed_route -output_drc $violations_file -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

# Every marker in the report starts with its violation type.
set violations 0
if {[file exists $violations_file]} {
    set channel [open $violations_file r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
}
puts "router violations: $violations"

# A route with markers is kept for inspection under another name and stops
# the flow.
if {$violations > 0} {
    write_db $results/5_2_route_failed.odb
    error "the router left $violations violations, listed in $violations_file"
}
save_stage 5_2_route

# =============================================================================
# Timing on extracted wires
# =============================================================================
# Extraction comes after the views are written because it drops the router's
# patches from the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef  $results/5_2_route.spef
read_constraints
set timing  $reports/5_2_route_timing.txt
set channel [open $timing w]
foreach {side scene} {max slow min fast} {
    puts $channel [format "%s at %-4s WNS %8.1f ps  TNS %10.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] \
        $scene [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
puts $channel "router violations $violations"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1  >> $timing
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1  >> $timing
