# -----------------------------------------------------------------------------
# finish.tcl : fill, supply connections, final views and reports
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/design.tcl
source $::env(FLOW_DIR)/checks.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
foreach file $::env(FAST_LIBERTY_FILES) { read_liberty $file }
define_scene slow -liberty $::env(SLOW_LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)

# =============================================================================
# Fill
# =============================================================================
# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires over them. Each gap takes the Vt of its neighbours.
filler_placement [concat {*}[lmap vt {L SL R} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose

# =============================================================================
# Supplies
# =============================================================================
# The tree, the repairs and the fillers added cells since the grid was built.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies 0

# =============================================================================
# Final views
# =============================================================================
save_stage 6_final
write_verilog $results/6_final_routed.v
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# =============================================================================
# Final reports
# =============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene {slow fast} { read_spef -corner $scene $results/6_final.spef }
read_constraints

set timing  $reports/6_final_timing.txt
set channel [open $timing w]
foreach {side scene} {max slow min fast} {
    puts $channel [format "%s at %-4s WNS %8.1f ps  TNS %10.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] \
        $scene [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary >> $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $timing
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1  >> $timing
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1  >> $timing
report_clock_skew -digits 1                                                      > $reports/6_final_clock.txt
report_clock_latency -digits 1                                                  >> $reports/6_final_clock.txt
report_design_area                                                               > $reports/6_final_area.txt

# The nets behind the test inputs are left out of the limits while case
# analysis holds them, and sign-off judges them too.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators             > $reports/6_final_limits.txt
