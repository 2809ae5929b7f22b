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

# test_mode is held in the functional constraints, which buffer_ports takes as a
# reason to leave it out, but it changes in the shift mode like any other input.
insert_buffer -net test_mode -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_test_mode
repair_design

# Timing repair after the tree may bypass a port's buffer and leave the port on
# logic, so a port net whose only cell is a buffer is kept as it is from here
# on. The buffer itself can still be resized, and a port net with several
# loads, such as the scan enable's branches, stays free for repair.
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    if {[string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr port_buffers
    }
}
puts "port buffers kept: $port_buffers"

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
write_verilog -remove_cells {TAPCELL*} $results/3_3_detail.v
